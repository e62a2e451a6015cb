..
   ----------------------------------------------------------------------------
   r31_signoff.rst : sign-off of the three revisions of run r30's layout
   ----------------------------------------------------------------------------

=============================================================
Run r31: Sign-off of the Base, eco1 and eco2 of Run r30's Layout
=============================================================

1 Cause
=======

Run r30 laid the base out from the RTL with the six port mends and judged
the base alone, on commit 9c1dc77. Its mutants check stayed open at 24 of
30 caught, and control mutant 95 (a failed insert that drops the locks of
another insert, at lock slot 6 of ``fle_inflight``) survived. eco1 and eco2
had been laid out and not judged.

2 Bench and mutant work
=======================

- Commit fe7ed60 adds the ``abort_others`` part at the end of the kicks run
  (and as a run of its own in ``make test``): two flows of a full pair fail
  at ``KICK_LIMIT`` 0 amid 24 room inserts offered one a cycle, and after a
  drain sweep every room flow must be inserted again. On the RTL with
  mutant 95 written in by hand at lock slot 6, the part fails with 2 of 24
  room flows not inserted again (their entries are never released), in the
  kicks run and alone; on the RTL it passes. ``make test``: 23 passed, 0
  failed. The figures that the kicks run prints come before the new part
  and are unchanged.
- Commit db4d6ab adds ``make mutant_reach``, which counts, in a copy of the
  RTL with monitors, the cycles in which survivors 1 and 3 would differ from
  the RTL, beside a related condition that the bench reaches. Over the 23
  runs of ``make test``: 0 cycles for either survivor, against 211 rewrites
  that write and 56,539 entry endings of active entries. Over 88 further
  runs on other seeds (seeds 2 to 5 of the eleven other sign-off runs and
  of ``deferred_count``, seeds 1 to 40 of ``random_ready``): 0 cycles for
  either, against 756 rewrites that write and 247,613 entry endings. The
  script stopped with an error, as it must, on a copy whose anchor line in
  ``fle_bank.sv`` had been changed.
- Two exploratory runs (not kept in the bench) deferred rows of bank 0 with
  ``cmd_ready`` low, once with every bucket of two rows full and once with
  four flows in the fourth bucket of each of 30 rows: no rewrite found its
  expired lanes at the boundary, and the port trace of the RTL and of the
  RTL with mutant 1 written in by hand were the same line for line. Both
  wrote 200 to ``IDLE_TIMEOUT``, whose field holds 7 bits, so they ran at
  72.

Seven of the 88 runs on other seeds failed; they are listed among the known
weaknesses of the README. On release 1.2's RTL with its own bench,
``workload`` fails at seeds 3 and 5 and ``random_ready`` at seed 25 in the
same way, while ``workload`` at seed 4, ``random_ready`` at seed 16 and
``kicks`` at seed 5 pass there.

3 Layouts
=========

In a new checkout of commit eccc0f3 with an empty build folder, ``make final
eco1_layout eco2_layout NUM_CORES=8`` rebuilt the layouts of run r30 bit for
bit in 12 minutes: final DEF MD5 f8a567ab (base), 59620e45 (eco1) and
9c0b1435 (eco2). The later commits change the bench, the pending list and
documents, which the layouts do not read. ``make eco1 eco2`` then renewed
the revisions' patched copies of the RTL and bench.

4 Sign-off
==========

``make signoff_base``, ``signoff_eco2`` and ``signoff_eco1``, one after
another, each with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
52f9fba (35 to 39 minutes each). Each ended ``SIGNOFF OPEN`` on the mutants
alone:

.. code-block:: text

   SIGNOFF OPEN balkhash_fle (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle-eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle-eco2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   note: survivor 1 (all): rtl/fle_bank.sv:727: g_bank[2].u_bank.lane_at_boundary[15] stuck at 0
   note: survivor 3 (all): rtl/fle_coalesce.sv:361: u_coalesce.entry_active_q[28] stuck at 1 in 'entry_active_q[e] & ~rejoin', in the logic of u_coalesce.freeing

The survivors are 0, 1, 3, 11, 14 and 30 in each revision, and the control
mutants 20 of 20 (95 is caught). The ``rtl`` check notes in each revision:
"not a full proof: 5 of 77561 compare points rest on 20000 random cycles
(u_scanner.deferred_events[0] ...)" (77,573 in eco1).

.. table:: Table 1. Figures of run r31

   ===========================  ==================  ==================  ==================
   Figure                       base                eco1                eco2
   ===========================  ==================  ==================  ==================
   Setup func SS / TT / FF (ps) +60.5/+211.1/+273.3 +60.9/+212.4/+273.6 +60.2/+211.6/+274.8
   Setup shift SS (ps)          +6,558.9            +6,558.5            +6,559.1
   Hold SS / TT / FF (ps)       +25.2/+22.0/+11.7   +25.2/+22.0/+11.7   +25.2/+22.0/+11.7
   Clock slew / port skew (ps)  31.7 / 12.4         31.7 / 12.5         31.7 / 12.4
   Synthesized cells (regs)     93,873 (25,022)     94,270 (25,026)     93,963 (25,022)
   Placed cells                 123,710             123,751             123,774
   IR drop VDD / VSS            1.01 / 0.89%        1.01 / 0.89%        1.01 / 0.89%
   DRC judged / stock markers   0 / 70,249          0 / 70,276          0 / 70,262
   Power (mW)                   106.08              106.08              106.05
   Coverage lines / branches    99.8 / 98.6%        99.8 / 98.6%        99.8 / 98.6%
   Mutants all / control        80 / 100%           80 / 100%           80 / 100%
   ===========================  ==================  ==================  ==================

Own scripts after each run: scan shift 40 chains (25,018 flops in the base
and eco2, 25,022 in eco1), reset 0 of 5,152 samples unknown, layout checks
passed (start utilisation 46.5%, SLVT 3.1%), views check PASS. Edit
reports: eco1 46 added, 5 removed, 0 moved, 23 rewired, 4 flops chained;
eco2 64 added, 42 moved, 64 resized; both within the limits of 150 added
and 1,174 moved, with layout-session setup and hold equal to the base's
(+59.5 / +12.0 ps). DRC windows of the sign-off draw: 28 of eco1's 46 and
83 of eco2's 128 added or resized instances lie in a drawn window.

Views against the base's (``make eco1_views_compare``,
``eco2_views_compare``): LEF pins equal in both; eco1's Liberty values within
1.99 ps at SS (``host_out_data[3]``), 1.47 at TT and 1.42 at FF, 464 tables
of another shape read at the base's points; eco2's within 0.20 ps. All three
mode files refer the port budgets to ``u_coalesce.g_slot[2].exclude_q[31]``.

``make equiv_final``, ``equiv_final_eco1`` and ``equiv_final_eco2`` (3
threads, about 30 s each): ``EQUIVALENT (exit 0)`` on each layout.

``runs/signoff.csv`` holds the three revisions' figures of these runs.

A configuration that included ``signoff/balkhash_fle.toml`` and set
``patience = 4``, used for this trial alone and not kept, ran ``--only
design,bench,mutants`` at 14 jobs on the same commit (mutants in 342 s):
the same 24 of 30, with the same six survivors undecided, so a longer time
for the command's equivalence proofs does not replace them.

5 Further DRC draws
===================

After the runs, ``signoff run signoff/balkhash_fle.toml -D variant=eco1
--only drc --seed N`` (and ``variant=eco2``), each with its own ``--out``,
on the same layouts in the same checkout. Seeds 13 to 18 were first started
at 1 thread and stopped once their windows had been cut; read at that
point, seed 17 held the rest of eco1's instances, and seeds 15 and 17 the
rest of eco2's, so these were run to the end. Every draw passed with 0
judged markers:

.. table:: Table 2. Further DRC draws

   =========  ==========  ===============  ========
   Revision   Seed        Stock markers    Seconds
   =========  ==========  ===============  ========
   eco2       11          71,753           1,092
   eco2       12          71,481           1,048
   eco1       11          71,751           1,259
   eco1       12          71,495           1,194
   eco1       17          70,906           1,283
   eco2       15          70,776           1,273
   eco2       17          70,908           1,270
   =========  ==========  ===============  ========

Seeds 11 and 12 ran at 7 threads, two side by side; seeds 15 and 17 at 5
threads, three side by side. With ``make eco1_drc_cover`` and
``eco2_drc_cover`` (``DRC_RUNS`` naming the further draws' folders):

.. code-block:: text

   648 windows drawn in 4 run(s); 46 of 46 added or resized instances lie in 12 of them
   810 windows drawn in 5 run(s); 128 of 128 added or resized instances lie in 41 of them
