..
   ----------------------------------------------------------------------------
   r23_record.rst : whole sign-off with the verification changes, recorded
   ----------------------------------------------------------------------------

================================================
Run r23: Whole Sign-off of the Verification Work
================================================

1 Purpose
=========

Run r23 signs off the base and revisions eco1 and eco2 with the testbench
after the verification work on release 1.0, and renews
``runs/signoff.csv``. The bench gained the sweep bound of 1,600 cycles on
every sweep it reads, the stamp-drop checks of the stamps run and the kicks
run's hit trials in banks 2 and 3; the RTL, constraints and layout scripts
are those of release 1.0. Commit c6b79e6 was cloned afresh beside the lock
into ``/work/rec`` with an empty build folder under ``/var/cache`` and an
empty ``HOME``, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
ran in it.

2 Course of the run
===================

A first start of the same command at ``SIGNOFF_JOBS=8`` built the three
layouts and reached eco1's sign-off, whose process the kernel's
out-of-memory killer ended after 13 minutes, while five DRC draws of run r22
(about 18 GB together) and other work shared the machine. The make was then
stopped, and the same command was started again in the same checkout once
the draws had ended. It reused the layouts, with the GDS merge done again,
and ran the three revisions one after another. Only the second start's
verdicts count.

The final DEFs are bit for bit those of runs r18, r20 and r21: MD5 42298fd7
(base), 9e424f94 (eco1) and 1f2ef945 (eco2).

3 Verdicts
==========

Table 1 gives the verdict of each revision and of the project's own
scripts.

.. table:: Table 1. Verdicts of run r23

   ========  ============================================  ==========================================
   Revision  Sign-off command                              Own scripts and reports
   ========  ============================================  ==========================================
   eco1      SIGNOFF PASS balkhash_fle-eco1: 29 passed;    scan shift 40 chains, 23,971 flops; reset
             not applicable: antenna, rebuilt, levels,     0 of 5,152 unknown; layout checks 8 of 8;
             faults, record                                edit report within limits; views check
                                                           passed
   eco2      SIGNOFF PASS balkhash_fle-eco2: 29 passed;    scan shift 40 chains, 23,967 flops; reset
             not applicable: antenna, rebuilt, levels,     0 of 5,152 unknown; layout checks 8 of 8;
             faults, record                                edit report within limits; views check
                                                           passed
   base      SIGNOFF PASS balkhash_fle: 28 passed; not     scan shift 40 chains, 23,967 flops; reset
             applicable: frozen, antenna, rebuilt,         0 of 5,152 unknown; layout checks 8 of 8;
             levels, faults, record                        views check passed
   ========  ============================================  ==========================================

The record check is not applicable in a ``--record`` run: each revision
wrote its figures to ``runs/signoff.csv`` without comparing them. Every
recorded figure came out equal to the file of release 1.0, so the file did
not change. The bench's figures did not move, because the new checks add
assertions and the hit trials add no figure.

4 Figures that moved
====================

Table 2 gives the figures of the function checks that the bench change
moved, against run r21.

.. table:: Table 2. Function figures, r21 against r23

   ===============================  ================  ================
   Figure                           r21               r23
   ===============================  ================  ================
   Mutants, all                     26 of 30 (86.7%)  26 of 30 (86.7%)
   Mutants, control                 19 of 20 (95%)    20 of 20 (100%)
   Simulation of the 12 runs, base  24.1 s            23.7 s
   Simulation, eco1 / eco2          --                25.2 s / 21.5 s
   ===============================  ================  ================

Control mutant 107 (``row == access_at`` inverted in bank 2's insert read
conflict) is caught by the kicks run in all three revisions. Mutants 0, 11, 14
and 28 survive, as the README's open items describe. The gate-level bench
passed 24 of 24 runs in each revision, so the new trials hold on the
netlists too. Coverage stayed at 99.6% of lines and 98.5% of branches, and
every timing, layout and power figure equals that of r21 (setup at SS +75.8,
+73.8 and +73.3 ps for base, eco1 and eco2, hold at FF +11.0 ps).

5 Not covered
=============

Run r23 judges the commit before revision eco3 and the protocol models'
changes were merged. Revision eco3 is signed off in run r24. The DRC deck
drew its default 162 windows, so the edit cover of each revision is that of
run r22.
