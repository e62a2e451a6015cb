..
   ----------------------------------------------------------------------------
   r19_eco_revisions.rst : layout of revisions eco1 and eco2 on the base
   ----------------------------------------------------------------------------

=====================================
r19 Layout of revisions eco1 and eco2
=====================================

Both revisions were laid out by ``make eco2_layout`` and ``make eco1_layout``
on the routed base of run r18, each from the base's final database on its
own. The base was rebuilt from its placement with ``make final`` at 3
threads, so that the clock tree stage keeps every port buffer (726 kept, as
in r18). A revision run reads ``6_final.odb``, makes its edit, legalises only
the new and changed cells, routes the touched nets again in the router's
incremental mode, refills round the edit and hands ``6_1_fill.odb`` to the
flow's final report and GDS merge. Each ran at 3 threads in under two
minutes. The edits are logged in ``eco_edits.txt`` and the timing before
and after in ``eco_timing.rpt`` under each revision's reports.

1 Revision eco2
===============

The 64 expiry registers (``merge_expired``) take the pinned bit of their
lane from the shadow macro. Where the gate before D has a complement in the
cells in use (AOI21 to AO21, OA21 to OAI21), it was swapped and a NOR2 adds
the pinned bit. The 14 others (AO32, OA331) got an inverter and an AND2. The
wires of 278 touched nets were removed, and the router closed them with 0
violations after three iterations (4, 1, 0).

2 Revision eco1
===============

Four threshold flops (``u_csr.cfg_threshold``) were added as scan flops on
the LEARN_CTRL clock leaf, and each was stitched into chain 37 just ahead of
its nearest chain flop, which makes that chain 619 flops long. Each read data
bit [12:8] lost its last inverter to one OAI21 that also passes the field
while LEARN_CTRL is selected. The class mask reaches the lookup of M1
through a class filter synthesised alone from ``eco/eco1/class_filter.sv``,
while the read path and the scan chain keep the bare mask bit. The wires of
34 touched nets were removed, and the router closed them with 0 violations
after four iterations.

2.1 Setup of the class filter
-----------------------------

Built for area, the filter had 26 cells and put six gates (INV, OR3, AND3,
OR2, AO21, OA211, all x1 or x2 in RVT) between the threshold flops and the
lookup. The threshold and mask flops hang on the clock gate of LEARN_CTRL,
whose leaf reaches them at 432.8 ps against 297.7 ps at the lookup's
registers. The filter alone took 390 ps of the worst path, which missed
setup at the clock gate of entry 13:

.. code-block:: text

   Startpoint: u_csr.cfg_threshold[3]$_DFF_P_
   Endpoint: u_coalesce.g_entry[13].u_tag_gate.u_cell
     432.80  clock network delay (propagated)
     588.29  u_csr.cfg_threshold[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     978.30  eco1_class_filter_35/Y (OA211x2_ASAP7_75t_R)
    1396.19  data arrival time
    1365.11  data required time
     -31.08  slack (VIOLATED)

The filter's own wires added under 1 ps a pin, so its gate depth, not its
place, was the cause. The filter is now synthesised to a 200 ps budget from
its inputs to its outputs (``eco/eco1/class_filter.sdc``), which gives 30
cells in three levels, 119 ps by the synthesis estimate against 310 ps
before. No timing repair or resizing of base cells was
needed. The worst path through the filter now has +150.83 ps of setup, and
the worst setup of the design is the base's own path into
``u_inserter.context_lead[20]``.

2.2 Scan links of the mask flops
--------------------------------

The own scan shift check then failed chain 37 of eco1, with 125 of 23,971
flops wrong and no length up to 627 fitting ``scan_out``. The fault was in
the layout script, whatever the filter's budget. The filter had taken every load of a mask bit except SI pins,
so six hold buffers between a mask flop and the next chain flop were fed
from the filtered mask. The script now leaves on the bare mask bit any SI
pin and any one-input cell that feeds only such loads, and the check then
passed. Without the six buffers on it the worst path through the filter went
from +137.17 to +150.83 ps.

3 Size and timing
=================

Table 1 gives the size of each edit from its edit log.

.. table:: Table 1. Size of each edit against the base

   ========  =====  =======  =======  =====  =======
   Revision  Added  Removed  Resized  Moved  Rewired
   ========  =====  =======  =======  =====  =======
   eco2      78     0        50       26     --
   eco1      45     5        0        0      24
   Limit     150    --       --       1,171  --
   ========  =====  =======  =======  =====  =======

The 26 moved cells of eco2 are swapped gates whose origin changed. A swap
keeps the origin, so a mirrored cell of another width moves. The limit on
moved cells is 1% of the 117,187 placed standard cells of the r15 base.

Table 2 gives the slack of the layout session, on extracted wires at both
corners, before and after each edit.

.. table:: Table 2. Timing before and after

   ==============================  ==========  ==========  =========  ==========
   Revision                        Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ==============================  ==========  ==========  =========  ==========
   base (r18)                      +62.18 ps   0           +12.81 ps  0
   eco2                            +62.18 ps   0           +12.81 ps  0
   eco1, filter built for area     -31.08 ps   -779.98 ps  +12.81 ps  0
   eco1, filter to 200 ps          +62.18 ps   0           +12.81 ps  0
   ==============================  ==========  ==========  =========  ==========

The row of the filter built for area still had the hold buffers of section
2.2 on the filtered mask. On the r15 base the same layout had missed by
32.55 ps (TNS -472.21 ps). The eco2 expiry registers went from +180.06 to
+131.34 ps of setup at the slow corner.

4 Checks
========

Table 3 gives the own checks of each revision (``make eco2_own_checks`` and
``make eco1_own_checks``, simulator at 3 threads).

.. table:: Table 3. Own checks

   ==============  =========================================  =========================================
   Check           eco2                                       eco1
   ==============  =========================================  =========================================
   scan shift      PASS, 40 chains, 23,967 flops, 0 wrong     PASS, 40 chains, 23,971 flops, 0 wrong,
                                                              chain 37 619 long
   reset_x         PASS, 5,152 samples, 0 unknown             PASS, 5,152 samples, 0 unknown
   layout checks   8 passed, 0 failed                         8 passed, 0 failed
   ==============  =========================================  =========================================

The sign-off command ran once per revision at 3 threads, with ``--only
frozen,goals,equiv,slack,routing,placement,electrical`` and ``-D
variant=eco2`` or ``-D variant=eco1``. It gave these lines for eco2:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 69 s
   PASS  frozen       5 of 5 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  electrical   13 of 13 items passed, 853 s
   PASS  slack        36 of 36 items passed, 857 s
   PASS  routing      5 of 5 items passed, 1610 s
   ERROR goals        4 of 9 items passed, 0 s

and these for eco1:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 86 s
   PASS  frozen       6 of 6 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 845 s
   PASS  electrical   13 of 13 items passed, 845 s
   PASS  slack        36 of 36 items passed, 849 s
   PASS  routing      5 of 5 items passed, 1639 s
   ERROR goals        4 of 9 items passed, 0 s

In both runs the goals on die area, cells added and cells moved passed
(eco2 78 added and 26 moved, eco1 45 added and 0 moved). The five goals on
bench figures (``bench_miss_gap_cycles``, ``bench_hit_drops``,
``bench_insert_cycles``, ``bench_sweep_cycles``,
``bench_hold_latency_cycles``) ended in an error, because the bench was not
part of these runs and so measured no figure. Table 4 gives the figures of
the two runs.

.. table:: Table 4. Sign-off figures

   ==================  ==========  ==========
   Figure              eco2        eco1
   ==================  ==========  ==========
   setup slack         +73.33 ps   +73.77 ps
   hold slack          +10.95 ps   +10.96 ps
   nets rerouted       357         82
   router violations   0           0
   signal nets open    0           0
   registers proved    23,971      23,975
   ==================  ==========  ==========

DRC was run on eco2 alone (``--only drc``, 3 threads), which drew 162 of
the die's 806 windows. Whether those windows hold the edit was not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2287 s
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
           note: 69556 markers lie in 12 rules that stock blocks break too, and are not judged

Equivalence was proved against each revision's synthesised netlist with
scan shift and scan mode held at 0, so it does not cover the scan links,
which only the own scan shift check covers.

5 Open
======

- The goals item of both revisions, which needs the bench figures and so a
  run that includes the bench.
- DRC of eco1, which was not run for lack of time (eco2's took 38 min).
- The other items of the sign-off command (LVS, antenna, power, IR drop and
  the rest) and ``make signoff`` of the revisions, which were not run.
- The revisions' own benches were not run again here.
