..
   ----------------------------------------------------------------------------
   r21_release.rst : release run of the base and both revisions
   ----------------------------------------------------------------------------

=========================================
r21 Release run, base, eco1 and eco2
=========================================

Commit 2204540 was cloned afresh beside the lock (so the lock check compared
it), with an empty build folder under ``/var/cache``, and built and judged by
one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It laid out the base to GDS at 8 threads (``NUM_CORES``), edited the base's
routed database for eco1 and eco2, and then ran, revision after revision,
the sign-off command with the release bars at 12 threads, the own scripts,
the edit report and DRC-window report of each revision and the views, and
last the comparison of the revisions' views with the base's. It took
139 minutes. ``runs/signoff.csv`` was not written: a release run compares
its figures with the record, which runs r18 (base) and r20 (revisions) wrote.

The final DEF of each revision is bit for bit the one of the earlier runs
(MD5 of ``final/balkhash_fle.def``: base 42298fd7 as in r18, eco1 9e424f94
and eco2 1f2ef945 as in r20), so the layouts that r18 and r20 judged are the
ones released.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS balkhash_fle-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balkhash_fle-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS balkhash_fle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Own scripts and reports
=========================

.. code-block:: text

   eco1: scan_shift: 40 chains, 23971 flops, 1246 edges, 0 failures
   eco1: reset_x: 5152 samples of 6 outputs, 0 unknown
   eco1: layout checks: 8 passed, 0 failed
   eco1 report: PASS, 0 over the limit
   eco1: 162 windows drawn; 44 of 45 added or resized instances lie in 4 of them
   eco1: views check: PASS, 0 failed
   eco2: scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   eco2: reset_x: 5152 samples of 6 outputs, 0 unknown
   eco2: layout checks: 8 passed, 0 failed
   eco2 report: PASS, 0 over the limit
   eco2: 162 windows drawn; 99 of 128 added or resized instances lie in 11 of them
   eco2: views check: PASS, 0 failed
   base: scan_shift: 40 chains, 23967 flops, 1238 edges, 0 failures
   base: reset_x: 5152 samples of 6 outputs, 0 unknown
   base: layout checks: 8 passed, 0 failed
   base: views check: PASS, 0 failed

3 Figures
=========

Each run's record check compared its figures with ``runs/signoff.csv`` and
passed, and every figure of the three reports but the simulator's run time
(``rtl_simulation_s``) equals the one of run r18 (base) or r20 (revisions).
The figures are therefore those of Table 1 of the r20 record and of the
README's Table 1; the edit reports and the views comparison printed the
same lines as in r20. Of the 139 minutes, the layout of the base and both
edits took 5, the sign-off runs at 12 threads 35 (eco1), 41 (eco2) and 42
(base), and the own scripts, reports and views about 10 a revision. The
memory in use peaked at 32 GB of 47.

4 After the run
===============

The commits after 2204540 change the documents and run records, and give
the DRC-window report (``make eco2_drc_cover``) the folders of further DRC
draws (``DRC_RUNS``), which no build or check of ``make signoff`` reads.
A clean clone of commit efd9f4f, which holds these notes' first version,
rebuilt the layouts with ``make final eco1_layout eco2_layout`` at 8
threads in 7 minutes: the three final DEFs were again bit for bit those of
r21 (MD5 42298fd7, 9e424f94, 1f2ef945), and the GDS files differed only in
the dates of their structure records (same size, 1,836 bytes of dates).

5 Further DRC draws
===================

After the run, the deck ran again on the r21 layouts of the revisions with
other draws of 162 windows each, ``signoff run signoff/balkhash_fle.toml -D
variant=eco2 --only drc --seed 11`` (and ``--seed 12``, and eco1 with
``--seed 11``), each with its own ``--out``. Every draw passed with 0 judged
markers. ``make eco2_drc_cover DRC_RUNS=...`` over the run's draw and the
further ones:

.. code-block:: text

   eco1, r21 and seed 11:            324 windows drawn in 2 run(s); 44 of 45 added or resized instances lie in 5 of them
   eco2, r21, seed 11 and seed 12:   486 windows drawn in 3 run(s); 111 of 128 added or resized instances lie in 33 of them

One of eco1's and 17 of eco2's edited instances lie in no window that a
draw checked.
