..
   ----------------------------------------------------------------------------
   r24_eco3.rst : layout and sign-off of revision eco3
   ----------------------------------------------------------------------------

=============================================
Run r24: Layout and Sign-off of Revision eco3
=============================================

1 Cause
=======

The window model, with every check on, found that a software INSERT whose
key check falls in the cycle in which its entry's chain fails revives that
entry, while a miss of the same flow takes a second one (design review,
finding 29). The probe run ``test=sw_fail_race`` fails on the released RTL:

.. code-block:: text

   FAIL  test=sw_fail_race  BENCH FAIL cycle 34828 (40958022): software failure race:
         the flow held two coalescing entries at gap 14

The RTL stays as released. Revision eco3 is the base with the fix, an RTL,
testbench and model patch in ``eco/eco3`` (specification, section 12.3), and
this run lays it out on the base's routed database and signs it off.

2 Layout edit
=============

The key check's ended condition has no net names in the base's routed
netlist. ``flow/eco3_points.py`` simulated that netlist with 4,096 random
register values against the RTL's signals and wrote the nets that match in
every lane as ``flow/scripts/eco3_points.tcl``; a second seed found the same
nets. ``flow/scripts/eco3.tcl`` checks that table against the database, then
joins each entry's chain failure to its ``~entry_active_q`` term through one
AO21 and ORs the linger ends in a tree of their own. A first version that
joined the linger ends in the same way left the key store's write enable
-100.9 ps short at SS, because a linger end waits for the tag pending masks.

.. table:: Table 1. Edit and timing of eco3

   ==============================  ===================  ===================
   Figure                          Base                 eco3
   ==============================  ===================  ===================
   Instances added / moved         --                   128 / 0
   Pins rewired, nets rerouted     --                   34, 346
   Setup SS, layout session        +62.18 ps            +24.34 ps
   Hold, layout session            +12.81 ps            +12.80 ps
   Setup SS / TT / FF, sign-off    +75.8/+197.5/+260.4  +37.3/+198.6/+259.7
   Hold SS / TT / FF, sign-off     +31.4/+24.5/+11.0    +31.4/+24.5/+11.0
   ==============================  ===================  ===================

Detailed routing of the touched nets ended with 0 violations. The worst SS
path runs from ``u_coalesce.m2_match_q[0]`` through a tag pending mask and
the new tree to ``u_coalesce.check_count_q[3]``. The edit's final DEF has MD5
42a9b563, the same at 1, 3, 4 and 8 threads, and the base's stays 42298fd7.

3 Checks in the working tree
============================

On the edit made in a working tree from a copy of the base of run r21, the
equivalence checker proved the revision's final netlist equal to its RTL
(``EQUIVALENT (exit 0)``, mode replace, scan held off), while the unedited
base netlist against the eco3 RTL ended without an answer at its 1,800 s
budget. The sign-off command with ``-D variant=eco3 --only
frozen,goals,equiv,rtl,slack,electrical,routing,placement,design,bench``
passed all ten groups (``SIGNOFF PARTIAL balkhash_fle-eco3 (not signed off):
10 passed``), the own scripts passed (scan shift 40 chains, 23,967 flops;
reset 0 of 5,152 unknown; layout checks 8 of 8) and the edit report gave
``eco3 report: PASS, 0 over the limit``.

4 Whole sign-off
================

Commit 83c0ade was cloned afresh beside the lock into ``/work/rec2`` with an
empty build folder, and ``make final eco3_layout`` rebuilt the base (MD5
42298fd7) and the edit (42a9b563) in 6 minutes. A first ``make signoff_eco3
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran beside the base's sign-off of run
r23 and was ended by the out-of-memory killer after 10 minutes, so it gives
no verdict. The same command, started again once r23 had ended and with
nothing else on the machine at ``SIGNOFF_JOBS=12``, took 47 minutes and
ended with rc 0:

.. code-block:: text

   SIGNOFF PASS balkhash_fle-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: 40 chains, 23967 flops, 0 failures
   reset_x: 5152 samples of 6 outputs, 0 unknown
   eco3 report: PASS, 0 over the limit
   162 windows drawn in 1 run(s); 68 of 128 added or resized instances lie in 7 of them
   views check: PASS, 0 failed

Its figures: setup at SS, TT and FF +37.3, +198.6 and +259.7 ps, shift
+6,509.9 ps, hold +31.4, +24.5 and +11.0 ps, clock slew 32.4 ps, port skew
13.9 ps, IR drop 1.01%, DRC 0 judged markers, gate-level bench 24 of 24,
mutants 26 of 30 and control 20 of 20 (survivors 0, 11, 14 and 28, as in
the other revisions), coverage 99.6% of lines and 98.5% of branches, 87,446
cells synthesized and 105.1 mW at SS. As in the other revisions, 5 of 74,408
compare points of the command's own equivalence check rest on random
simulation (``u_scanner.deferred_events``). The recorded figures are eco3's
rows of ``runs/signoff.csv``.

5 Further DRC draws
===================

After the run, ``signoff run signoff/balkhash_fle.toml -D variant=eco3
--only drc --seed 11`` (and ``--seed 12``), each with its own ``--out`` and
7 threads, ran on the same layout in the same clone. Both passed with 0
judged markers (69,829 and 69,844 stock markers, 1,403 s and 1,420 s).
Over the three draws:

.. code-block:: text

   486 windows drawn in 3 run(s); 119 of 128 added or resized instances lie in 19 of them

Seeds 13, 14 and 15 were first started at 2 threads and stopped once their
windows had been cut, so those starts give no verdict. Read at that point,
the cut windows of seeds 14 and 15 together with those of seeds 11 and 12
held all 128 instances. Seeds 14 and 15 were then run to the end on the same
layout in the same clone, side by side at 7 threads each with nothing else
on the machine:

.. table:: Table 2. Further DRC draws of eco3

   ====  =======  ==============  =============  ========
   Seed  Verdict  Judged markers  Stock markers  Time (s)
   ====  =======  ==============  =============  ========
   11    pass     0               69,829         1,403
   12    pass     0               69,844         1,420
   14    pass     0               72,950         1,196
   15    pass     0               69,555         1,186
   ====  =======  ==============  =============  ========

Each printed ``PASS  drc  3 of 3 items passed`` with the notes of the
sign-off run (black boxes for the SRAM macros, 162 of 806 windows, markers in
rules that stock blocks break too). ``make eco3_drc_cover`` with
``DRC_RUNS`` naming the four folders then gave:

.. code-block:: text

   810 windows drawn in 5 run(s); 128 of 128 added or resized instances lie in 34 of them

Every added instance of eco3 has lain in a window that the kit's deck
checked, with 0 judged markers in each draw.

6 Equivalence of the routed netlist
===================================

``make equiv_final_eco3 NUM_CORES=4`` in the same clone, on the same layout
(final DEF 42a9b563), took 39 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants:
   scan_en=0, scan_mode=0; ...; boxes, compared at their pins alone: 12

7 Open
======

The SS setup slack of the revision is half the base's, in a path through the
new linger-end tree. Release 1.1, which must carry eco3 beside the three
released revisions, needs its own release run.
