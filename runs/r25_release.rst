..
   ----------------------------------------------------------------------------
   r25_release.rst : release run of the base and the three revisions
   ----------------------------------------------------------------------------

================================================
Run r25: Release Run, base, eco1, eco2 and eco3
================================================

Commit e575a7b was cloned afresh beside the lock (so the lock check compared
it) into ``/work/rel11``, with an empty build folder under ``/var/cache``
and an empty ``HOME``, and built and judged by one command with nothing
else running on the machine:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It laid out the base to GDS, edited the base's routed database for eco1,
eco2 and eco3 (all four final DEFs were written within 7 minutes of the
start), and then ran, revision after revision, the sign-off command with
the release bars at 12 threads, the own scripts, the edit report and
DRC-window report of each revision and the views, and last the comparison of
the revisions' views with the base's. The sign-off runs took about 38
(eco1), 45 (eco2), 44 (eco3) and 48 (base) minutes, and the whole command
187 minutes.
``runs/signoff.csv`` was not written: a release run compares its figures
with the record, which runs r23 (base, eco1, eco2) and r24 (eco3) wrote.

The final DEF of each revision is bit for bit the one of the earlier runs
(MD5 of ``final/balkhash_fle.def``: base 42298fd7, eco1 9e424f94 and eco2
1f2ef945 as in release 1.0, eco3 42a9b563 as in r24).

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS balkhash_fle-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balkhash_fle-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balkhash_fle-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balkhash_fle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in each: every recorded figure was measured again
within its tolerance, and no figure was missing from the record.

2 Own scripts and reports
=========================

.. code-block:: text

   eco1: scan_shift: 40 chains, 23971 flops, 1246 edges, 0 failures
   eco1: reset_x: 5152 samples of 6 outputs, 0 unknown
   eco1: layout checks: 8 passed, 0 failed
   eco1 report: PASS, 0 over the limit
   eco1: 162 windows drawn in 1 run(s); 44 of 45 added or resized instances lie in 4 of them
   eco1: views check: PASS, 0 failed
   eco2: scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   eco2: reset_x: 5152 samples of 6 outputs, 0 unknown
   eco2: layout checks: 8 passed, 0 failed
   eco2 report: PASS, 0 over the limit
   eco2: 162 windows drawn in 1 run(s); 99 of 128 added or resized instances lie in 11 of them
   eco2: views check: PASS, 0 failed
   eco3: scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   eco3: reset_x: 5152 samples of 6 outputs, 0 unknown
   eco3: layout checks: 8 passed, 0 failed
   eco3 report: PASS, 0 over the limit
   eco3: 162 windows drawn in 1 run(s); 68 of 128 added or resized instances lie in 7 of them
   eco3: views check: PASS, 0 failed
   base: scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   base: reset_x: 5152 samples of 6 outputs, 0 unknown
   base: layout checks: 8 passed, 0 failed
   base: views check: PASS, 0 failed

The DRC deck drew the same 162 windows as in the earlier runs. Since the
final DEFs are those of runs r21 and r24, the further draws of runs r21, r22
and r24 hold for these layouts: every added and resized instance of eco1
(45), eco2 (128) and eco3 (128) has lain in a checked window, with 0 judged
markers in each draw.

3 The comparison of the views
=============================

The last step, the report of how each revision's views differ from the
base's, passed for eco1 and eco2 and failed for eco3, so the command ended
with exit status 2:

.. code-block:: text

   FAIL  liberty ss: tables differ in shape at 'index_2("0.2708,5.76,46.08,92.16");'
   FAIL  liberty tt: tables differ in shape at 'index_2("19.5902,46.08,92.16");'
   FAIL  liberty ff: 53164 lines against 53158
   make: *** [Makefile:219: signoff] Error 1

The script compared the models line by line and could only read two models
whose tables have the same shape. In eco3's models 513 tables of output
arcs at SS (512 at TT and FF), clock-to-output delays and output
transitions, have other load index points than the base's, so they differ
in shape. Every
sign-off verdict, own script, edit report and views check had passed before
this step. Commit 6cdd597 reads the models as Liberty groups and reads a
table of another shape at the base's index points by linear interpolation,
counting points outside the revision's range apart; it still fails when a
file is missing or unreadable, or when a pin, attribute or table stands in
one model only, and ``make views_compare_case`` shows it failing on eco1's
SS model with one table taken out. Run in the same clone at commit 6cdd597
on the views of this run, ``make eco1_views_compare eco2_views_compare
eco3_views_compare`` ended with exit 0:

.. code-block:: text

   eco1  lef 730 pins, 0 changed; netlist 45 added, 5 removed, 0 of another cell
         liberty ss: largest difference 1.44 ps at scan_in[38], 474 of 147792 values differ by over 0.5 ps; 16 tables of another shape, 0 points outside
         liberty tt: largest difference 1.27 ps at scan_in[38]; ff: 1.07 ps at scan_in[38]
   eco2  lef 730 pins, 0 changed; netlist 78 added, 0 removed, 50 of another cell
         liberty ss: largest difference 0.03 ps at scan_in[1], 0 of 147792 values differ by over 0.5 ps; 0 tables of another shape
         liberty tt: 0.02 ps at scan_in[1]; ff: 0.03 ps at core_clk
   eco3  lef 730 pins, 0 changed; netlist 128 added, 0 removed, 0 of another cell
         liberty ss: largest difference 37.84 ps at core_clk, 2794 of 146840 values differ by over 0.5 ps; 513 tables of another shape, 952 points outside
         liberty tt: largest difference 16.47 ps at core_clk, 2360 of 146426 values; ff: 12.13 ps at host_out_data[55], 2262 of 146905 values

The lines are shortened here; ``build/eco*/views/compare.txt`` holds them
in full. eco3's largest difference is the minimum period of ``core_clk``,
which its slower key-check path raises by 37.8 ps at SS (16.5 ps at TT).
Read table by table with the script's own functions, its other largest
differences are 7.12 ps in a clock-to-output delay of
``host_out_data[44]`` at SS (4.62 at TT, 3.35 at FF), 12.7 ps in the output
transition of ``host_out_data[55]`` at the largest load, 2.56 fF in that
pin's load and 1.44 ps in the setup of ``scan_in[24]``.

4 Figures
=========

The record check found every recorded figure within its tolerance of the
record. The figures of the README's Table 1, which come from this run, equal
those of the earlier runs of the same layouts (r18 and r23 for the base, r20
and r23 for eco1 and eco2, r24 for eco3), but the control mutants, 20 of 20
in each revision since run r23 (19 of 20 in release 1.0).

The five compare points that the command's own equivalence check leaves to
random simulation, ``u_scanner.deferred_events``, count the sweep buckets
deferred in a cycle. The ``SCAN_DEFERRED`` counter, which sums them, ended
at the same value on the RTL and on each routed netlist (the gate-level
runs from seed 1) in every revision: 14,210 in ``test=sweeps``, 896 in
``test=expiry_race``, 496 in ``test=sw_merge`` (420 in eco2), 363 in
``test=workload``, 264 in ``test=random_ready`` and 3 in ``test=kicks``.

5 Not covered
=============

No ``make signoff`` has run end to end on a commit after e575a7b. The
commits after it change documents, run records, the views comparison's
script and its case target; neither the sign-off command nor the layout
reads those files.
