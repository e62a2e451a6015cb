..
   ----------------------------------------------------------------------------
   r07_frozen_signoff.rst : whole sign-off of the frozen RTL
   ----------------------------------------------------------------------------

====================================
r07 Whole sign-off of the frozen RTL
====================================

The frozen RTL (ca1afeb) was built from synthesis to GDS with the scripts of
commit 4f07cae: reset pins timed without the tree's reference pin, the
keep-out on the power peak at x 82 to 102, y 116 to 140, and a 15 ps hold
margin, but still the first power grid. ``make final`` took 5 min 20 s at 6
threads. The whole sign-off run (``-j 8``, 66 minutes) and the own scripts
(``make own_checks``, 20 minutes) gave:

.. code-block:: text

   SIGNOFF FAIL balkhash_fle (not signed off): 26 passed; failed: ir, drc,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

Compared with r06, slack, rtl, crossings and mutants now pass. The reset
paths to the handshake outputs, which had missed by 79.6 ps, meet with the
rest (setup +139.1 ps at SS). The layout's netlist is the frozen RTL's, so
rtl proves all 22,985 registers. The Gray-code and reset crossings are
listed. The bench additions of commit 9d771af catch 26 of 30 mutants.

.. table:: Table 1. Figures of r07

   ==================================  ======================================
   Figure                              Value
   ==================================  ======================================
   Setup, func SS / TT / FF            +139.1 / +238.0 / +288.7 ps
   Setup, shift SS                     +6,574 ps
   Hold, SS / TT / FF (both modes)     +28.6 / +20.9 / +11.7 ps
   Clock latency, skew, port skew      371 ps, 31.2 ps, 10.9 ps (limit 58.8)
   Clock slew at registers (TT)        33.9 ps (limit 60)
   Cells synthesized / placed          83,692 (sign-off counts 83,680) / 110,138
   Utilisation, start / final          46.1% / 49.5%
   SLVT share                          4.0% of 110,138 cells
   Power at SS (workload)              104.5 mW, 86.4 mW of it macros
   Wire length                         858,921 um, M2 to M7
   Router violations, LVS              0, clean
   Coverage, lines / branches          99.6% / 98.4%
   Mutants, all / control              26 of 30 / 18 of 20
   Static drop VDD / VSS               8.54% / 5.52% (limit 3%)
   DRC, judged markers                 13,381 (M6.W.2 230, V6.S.1-2-3 13,151)
   Scan shift, own script              40 chains, 22,985 flops, 0 failures
   Reset, own script                   0 unknown of 5,152 samples
   Keep-out, own script                0 cells, 0 M1-M4 shapes inside
   ==================================  ======================================

The drop and the DRC markers are those of the first grid, whose rework is
r08. The record check fails because no whole run has written
``runs/signoff.csv`` yet.
