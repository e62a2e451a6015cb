..
   ----------------------------------------------------------------------------
   r26_release.rst : release run of release 1.1, and mutant 0's proofs
   ----------------------------------------------------------------------------

=================================================
Run r26: Release Run, base, eco1, eco2 and eco3
=================================================

Commit b7d7730 was cloned afresh beside the lock (so the lock check compared
it) into ``/work/rel12``, with an empty build folder under ``/var/cache``
and an empty ``HOME``, and built and judged by one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It laid out the base to GDS and edited the base's routed database for eco1,
eco2 and eco3 (all four final DEFs were written within 7 minutes of the
start), and then ran, revision after revision, the sign-off command with
the release bars at 12 threads, the own scripts, the edit report and
DRC-window report of each revision and the views, and last the comparison of
the revisions' views with the base's. The sign-off reports were written 56
(eco1), 111 (eco2), 170 (eco3) and 221 (base) minutes after the start, and
the whole command took 227 minutes and ended with exit status 0. It took 40
minutes longer than run r25 because the proof jobs of section 5 ran beside
it on two to four cores.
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

The record check passed in each (42 of 42 items for eco1, 44 for eco2, 40
for eco3 and 40 for the base): every recorded figure was measured again within its tolerance,
and no figure was missing from the record.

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

The last step passed for all three revisions, with the same figures as the
script of commit 6cdd597 gave on the views of run r25 (lines shortened):

.. code-block:: text

   eco1  lef 730 pins, 0 changed; netlist 45 added, 5 removed, 0 of another cell
         liberty ss: largest difference 1.44 ps at scan_in[38]; tt: 1.27 ps; ff: 1.07 ps
   eco2  lef 730 pins, 0 changed; netlist 78 added, 0 removed, 50 of another cell
         liberty ss: largest difference 0.03 ps at scan_in[1]; tt: 0.02 ps; ff: 0.03 ps at core_clk
   eco3  lef 730 pins, 0 changed; netlist 128 added, 0 removed, 0 of another cell
         liberty ss: largest difference 37.84 ps at core_clk, 513 tables of another shape
         liberty tt: 16.47 ps at core_clk; ff: 12.13 ps at host_out_data[55]

4 Figures
=========

Every figure of the README's Table 1 equals that of run r25. Against
``runs/signoff.csv`` the reports differ in four figures of each revision,
all by the record's rounding only (cell area, core area, power and wire
length; the base's power 105.0765 mW against 105.076 recorded, for
example). Setup slack at SS is +75.8 (base), +73.8 (eco1), +73.3 (eco2) and
+37.3 ps (eco3); hold at FF +11.0 ps in each; static IR drop 1.01% of VDD;
0 judged DRC markers; mutants 86.7% and control mutants 100% in each.

5 Mutant 0, beside the run
==========================

While the run went on, mutant 0 of the sign-off draw (the hold mask of check
slot 2 clocked in every cycle, so that it changes while the slot is empty)
was taken up again on other cores, since its proof of the verification work
rested on a reading of where the unit reads a mask. That reading was
incomplete: besides the tag pending masks, gated by the slot's valid bit,
and the mask's own update, the requeue register loads the retiring slot's
mask (``requeue_hold <= slot_hold_next[retire_ptr_q]``).

Commit 171982b mends the proof (``make mutant_proof_hold_gate_invariant``).
The released unit carries the mutant's mask of slot 2 beside its own, the
register files' read data are free in every cycle, the reset is held in the
first cycle, and two assertions are proved by property-directed
reachability (ABC's pdr): the two masks agree while the slot is valid, and
the requeue register loads slot 2's mask only while the slot is valid.
Before the proof the script finds every line of the unit that names a
slot's mask and fails unless they are the eight lines (two declarations,
the three reads, three assignments) that the proof covers. ``make
mutant_proofs`` passed in 45 s for mutants 0 and 14 on commit 171982b.
``make mutant_proof_cases`` ended with exit 0: the script fails on a copy
of the unit with one more read of a mask (the line check) and on a copy
whose slots turn invalid as their check starts, where the requeue
assertion fails at step 22.

The line check stands on the source text, not on the netlist. Six
attempts to prove the two whole units equal at their ports, which would
need no such check, ended without an answer:

- The equivalence checker on the whole block, the mutated RTL against
  rtl/ from reset, 2 threads (``make equiv_mutant0``): INCONCLUSIVE at
  1,766 s of 1,800, with no relation found between the registers and 85
  registers of the golden without a partner.
- Yosys ``equiv_make`` and ``equiv_induct -seq 2`` on the two units, every
  signal matched by name but slot 2's mask, its clock gate and the arrays of
  masks: with the invariant below assumed, no answer after 28 minutes
  (register files mapped to registers) and 31 minutes (files cut), stopped;
  without it, files mapped and after ``equiv_simple``, 32 bits of the
  requeue mask stayed unproved (1,082 s), the read that the invariant
  covers.
- Yosys ``sat -tempinduct`` on the same, as assertions, invariant assumed,
  files cut: the base case of length 1 was proved; the first induction step
  (2.6 million variables) had no answer after 12 minutes, stopped.
- SymbiYosys k-induction (smtbmc with yices) on the same: the base case of
  depth 3 passed; induction had no answer after 20 minutes, stopped.
- SymbiYosys with ABC's pdr on the same: no answer after 20 minutes,
  stopped.
- ABC's ``dprove`` on the miter of the two units' ports, files cut, every
  register starting at 0: UNDECIDED after 1,271 s, with 11,410 latches left
  (its latch correspondence merged none of the two units' registers).

Where the register files were cut, their read data are one free input of
both units and their inputs are compared, so while the files' inputs agree
so do the words that they hold. The invariant that a check in flight
belongs to a valid slot was proved on the released unit by ABC's pdr
in 26 s. The scripts of the last five were run from a build folder and are
not in the repository; the equivalence checker's job is ``make
equiv_mutant0`` (commit d6439fd).

6 Not covered
=============

The run gives no figure for commits after b7d7730, which change the mutant
proofs' script and make targets, documents and run records; neither the
layout nor the sign-off command reads them.
