..
   ----------------------------------------------------------------------------
   r18_closure.rst : whole sign-off of the frozen netlist, SIGNOFF PASS
   ----------------------------------------------------------------------------

=====================================
r18 Whole sign-off, frozen netlist
=====================================

Commit 4bf22c2 was cloned afresh beside the lock (so the lock check
compared it), with an empty build folder, and built and judged by one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in 60 minutes: the layout
to GDS in about 7, the sign-off run at ``-j 8``, then the own scripts.
``runs/signoff.csv`` is the file that this run wrote.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS balkhash_fle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   reset_x: 5152 samples of 6 outputs, 0 unknown
   layout checks: 8 passed, 0 failed

Run r16, on commit 65820c1, had failed one item: ``electrical/port_buffers``
on ``host_out_ready``. Placement had left a repair buffer between that
input and its OR gate, and the timing repair after the clock tree removed
it. Commit 3c16673 sets the 726 buffers on port nets dont_touch before that
repair, and in r18 all 728 port nets end on a single buffer. The same run r16
passed slack, gatesim (24 of 24, with the bench of commit ef01652 and later),
ir, lvs, routing and drc, so their pending rows were removed. The mutants row
left the list when the test of commit 74fa0dd caught survivor 21.

.. table:: Table 1. Figures of r18 against r10

   ==================================  =====================  =====================
   Figure                              r10 (869bf20)          r18 (4bf22c2)
   ==================================  =====================  =====================
   Die                                 296 x 246 um           302 x 251 um
   Cells synthesized / placed          86,391 / 114,526       86,703 / 117,493
   Registers                           23,968                 23,971
   Setup, func SS / TT / FF            +62.0 / +203.5 /       +75.8 / +197.5 /
                                       +264.7 ps              +260.4 ps
   Setup, shift SS                     +6,553.9 ps            +6,511.1 ps
   Hold, SS / TT / FF                  +27.6 / +12.7 / -4.1   +31.4 / +24.5 / +11.0
                                       ps                     ps
   Clock slew, skew, port skew         31.9, 28.1, 12.9 ps    32.4, 48.5, 13.9 ps
   Utilisation, start / final          47.1% / 50.6%          45.3% / 49.0%
   Static drop, worst rail             1.15%                  1.01% (6.35 mV)
   Global-route overflow               4 tracks               4 tracks (r17)
   DRC judged markers                  0                      0 and 0 (two draws)
   Power at SS (workload)              104.8 mW               105.1 mW
   Coverage, lines / branches          99.6% / 98.5%          99.6% / 98.5%
   Mutants, all / control              76.7% / 90%            86.7% / 95%
   Gate-level runs                     0 of 24 (bench)        24 of 24
   ==================================  =====================  =====================

The worst setup path at SS runs from the input ``cmd_ready`` to
``u_cmd_out.chain_count[4]`` in the command queue (+75.8 ps, TNS 0), and the
worst hold path at FF from ``u_coalesce.record_data[188]`` to
``u_inserter.context_record[1388]`` (+11.0 ps). The cell
count is that of the sign-off command's synthesis figure
(``synth_cells``); synthesis itself printed 86,715 for the same netlist.

DRC
===

The deck runs on a fifth of the die's 10 um windows. The default draw of
r18 and a second run, ``signoff run --only drc --seed 11``, each ran 162
windows, 251 different places between them (68 in both). Read from the
extent of the shapes in each window's GDS, the default draw held 8 windows
along the register-file column's pin edge and 5 at the keep-out's edges, and
the second draw 9 and 5. Both passed with 0 judged markers. The stock rules
that the command does not judge gave 69,525 and 69,519 markers.

Still open
==========

- Global routing of r17, the layout that r18 signs off, ended with 4
  overflowed tracks on M6 at the top of bank 0's channel and beside the
  register files (table 1 of the r11 record), with free tracks under each,
  and detailed routing closed with 0 violations.
- Mutants 0, 11, 14 and 28 and control mutant 107 survive, and none of them
  has a test. By reading the RTL: 0 (a hold-mask clock gate of check slot 2
  enabled always) only rewrites the mask of an empty slot, which is written
  again when the slot fills. 11 (a command push taken without
  ``chain_ready``) updates a flow's location early, and the real push writes
  the same value while both buckets stay locked. 14 inverts one bit on both
  stages of the tick synchroniser, so the change detector sees every tick as
  before. 28 lets the hit filter reuse an empty entry of its old row, which
  changes only how many stamps are read. 107 (an insert read overlapping a
  hit's stamp update of the same row) should be visible when a kick chain
  then moves the flow with the stale stamp.
- The equivalence proof rests on 20,000 random cycles for 5 of its 74,408
  compare points (``u_scanner.deferred_events``).
