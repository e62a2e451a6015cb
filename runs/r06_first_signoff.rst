..
   ----------------------------------------------------------------------------
   r06_first_signoff.rst : first full sign-off run
   ----------------------------------------------------------------------------

=========================
r06 First full sign-off
=========================

The B4 layout of r05 was run through every check of the sign-off command
with ``-j 8`` (59 minutes). Its verdict:

.. code-block:: text

   SIGNOFF FAIL balkhash_fle (not signed off): 22 passed; failed: mutants, rtl,
   crossings, ir, drc, slack, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

The checks that passed include bench, coverage (99.6% of lines, 98.4% of
branches), gatesim from three random starts and from all ones on both
netlists, size (75,751 cells of at most 150,000), equiv, structure,
placement, macros, grid, routing (0 violations), power (104.4 mW at SS),
LVS, corners, parasitics, clocks (slew 33.1 ps of 60, port skew 12.0 ps of
58.8), electrical, sdc, constrained, exceptions and the five throughput
goals. The failures, their causes and what followed are below.

.. list-table:: Table 1. Failed checks of r06
   :header-rows: 1

   * - Check
     - Sign-off line
     - Cause and action
   * - slack
     - output_setup/func/SS: -0.0796 ns, core_rst_n to host_out_valid; 5 of
       335 endpoints miss
     - the reset pins took the tree's reference pin (412 ps) under a bound
       that ignores latency; reset delays now have no reference pin (4f07cae)
   * - ir
     - drop/VDD 8.50% (at most 3), at key-store register file 1; drop/VSS
       5.56%
     - the register files meet one or two thin M5 straps; grid under rework
   * - drc
     - M6.W.2 214 markers, V6.S.1-2-3 12,680 markers
     - stacked M5 to M8 supply vias; grid under rework
   * - rtl
     - 8,526 of 22,985 registers differ from the RTL
     - the layout's netlist was synthesized before the last RTL changes
       (acf3a7d, ca1afeb); equiv passed
   * - crossings
     - 7 crossings with no entry
     - Gray code and both resets listed (4f07cae)
   * - mutants
     - 25 of 30 caught (at least 26)
     - the last RTL changes redrew the sample; bench work continues
   * - record
     - no row in runs/signoff.csv
     - recorded once the layout settles

Hold was +21.3, +15.8 and +1.8 ps at SS, TT and FF. The fast-corner figure
was thin, so the repair margin rose from 10 to 15 ps.
