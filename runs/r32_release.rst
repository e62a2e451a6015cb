..
   ----------------------------------------------------------------------------
   r32_release.rst : layouts and sign-off of the chain-hit mends
   ----------------------------------------------------------------------------

=====================================================================
Run r32: Layouts and Sign-off of the Base, eco1 and eco2, Release 1.3
=====================================================================

1 Cause
=======

The RTL of runs r30 and r31 was exercised at its ports, and the mend of
finding 30 (hits to flows that a kick chain moves) was seen to leave three
faults, each with every input legal:

- A write of LOCK_TIMING that lowers ``APPLY_CYCLES`` just after a chain's
  INSERT was accepted stopped every later insert. The inserter counted the
  chain's commands as applied by tapping a shift register at the current
  ``APPLY_CYCLES``, so the lowered value skipped the taps of commands in
  flight, the redirect window never closed and no chain or insert behind it
  was decided again.
- A hit to a flow that a chain of two MOVEs had placed, during the command
  stall of the next, one-MOVE chain, went to a stale location. The redirect
  test counted the chain's INSERT as a victim, so index m of a chain of m
  MOVEs passed and took the old location and target of an earlier, longer
  chain.
- A hit to a chain's second victim 15 or 16 cycles after the miss was lost.
  It waited in the bank's hit queue while the chain's read of the target,
  which goes ahead of queued hits, returned the older stamp; the chain wrote
  that stamp at the victim's new location and its write over the old lane
  discarded the queued hit.

The case written for the third fault found a fourth, also present in the RTL
of run r30: a hit to the victim that reaches the bank one cycle before, or
in, the chain's write over its old lane is neither sent on nor taken by the
write, and was served after it onto the flow moved into that lane, whose
stamp it refreshed.

2 Changes
=========

.. table:: Table 1. Changes and the runs that show them

   ========  ==================================================  ======================================
   Commit    Change                                              Bench run, on the RTL before and after
   ========  ==================================================  ======================================
   9ba8b10   inserter: each command of the last chain counted    ``apply_write``: the followers of three
             as applied with the apply time it was accepted      lowering writes neither inserted nor
             under (three stages from d02b200, since the field   failed within 300 cycles; all inserted
             holds 4 at most)                                    after
   9ba8b10   inserter: only the last chain's victims are sent    ``chain_redirect``: 14 of 14 hit flows
             on                                                  deleted as idle; all kept after
   9ba8b10   bank: an inserter read carries the hits queued      ``chain_queued_hit``: the victim
             for its row as current stamps                       deleted at 15 and 16 cycles (12 to 16
                                                                 with a busy bank); kept after
   7eae14f   bank: a hit that reaches the queue while an         ``chain_queued_hit``: the flow moved
             insert write of its lane is in flight is dropped    into the victim's old slot kept at 31
                                                                 and 32 cycles; deleted after
   ========  ==================================================  ======================================

The first three cases were written from the port description and each was
seen to fail on the RTL of run r30 (commit cf58c4d) and to pass on the
mended RTL; the fourth fault was found by the third case on both. The
bench's flow-table model now applies each command with the ``APPLY_CYCLES``
under which it was accepted. ``apply_write`` is the last part of the kicks
run, and ``chain_redirect`` and ``chain_queued_hit`` are parts of the mends
run, so that the sign-off bench holds all three.

The sign-off draw of the mended RTL first left mutant 28 (the
overwritten-lane test of bank 2 stuck off) alive, because every trial of
``chain_queued_hit`` placed the victim in bank 0. Its mirrored rounds
(commit cf83759) put the victim's old slot in table 1, and the plain rounds
alternate the bank half: with the drop switched off by hand in any one bank,
the run fails, and the draw then catches 24 of 30 with the earlier six
survivors (0, 1, 3, 11, 14, and the hit-filter row match, numbered 31 in
this draw). ``make mutant_reach`` on the 26 runs of ``make test`` counts 0
cycles for survivors 1 and 3 beside 284 rewrites that write and 60,469
entry endings.

The synthesis of the mended RTL ends read data bits 11 and 12 of the CSR
read path in an OR gate, which the eco1 layout script did not edit; it now
replaces such an OR by the NOR of its inputs ahead of the OAI21 (commits
899b4e0 and fbd63e9), so eco1 adds 48 instances where it added 46. The eco1
bench patch was regenerated for the changed host_in monitor (34cdb14).

3 Layouts and sign-off
======================

A first start of this run on commit c0ed648 stopped in eco1's netlist
checks: the NOR and its output net had one name, and Yosys could not read
the netlist written from the layout (``ERROR: Cannot add cell
`\eco1_read_nor_11' because a signal with the same name``). It was ended
during eco1's sign-off, the name was changed (fbd63e9), and the mirrored
rounds and the pending row followed.

Commit 3fd42cb was then cloned afresh beside the lock into a new folder,
with an empty build folder under ``/var/cache`` and an empty ``HOME``, and
built and judged by one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

It took 131 minutes and ended with exit status 0. The layouts were done 4
minutes after the start; the sign-off runs of eco1, eco2 and the base then
took 35, 37 and 46 minutes (the last two beside single-thread DRC draws of
section 5, which were stopped once their windows had been cut). The final DEFs (MD5 ba77134d base,
9d464d7e eco1, f0d895fc eco2) are bit for bit those built in the working
checkout at 8 threads, on which ``make equiv_final``, ``equiv_final_eco1``
and ``equiv_final_eco2`` each gave ``EQUIVALENT (exit 0)``.

The base's flow reported 94,763 cells and 25,070 registers after synthesis,
+94.4 ps setup and +10.2 ps hold after routing, and 0 detailed-route
violations. Global routing printed 2 overflowed tracks at its fourth extra
iteration and none in its final congestion report.

.. code-block:: text

   SIGNOFF OPEN balkhash_fle-eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle-eco2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   note: survivor 31 (all): rtl/fle_bank.sv:230: '|filter_mask[entry]' stuck at 1, in the logic of g_bank[3].u_bank.filter_same_row
   note: not a full proof: 3 of 77705 compare points rest on 20000 random cycles (u_scanner.deferred_events[1], u_scanner.deferred_events[2], u_scanner.deferred_events[3])

The survivors are 0, 1, 3, 11, 14 and 31 in each revision, and the control
mutants 20 of 20. The ``rtl`` check leaves 3 compare points to random
cycles in the base (of 77,705) and 4 in eco1 (of 77,717) and eco2 (of
77,705), all in ``u_scanner.deferred_events``.

.. table:: Table 2. Figures of run r32 against run r31

   ============================  ====================  ====================  ====================  ====================
   Figure                        base r31              base r32              eco1 r32              eco2 r32
   ============================  ====================  ====================  ====================  ====================
   Setup func SS / TT / FF (ps)  +60.5/+211.1/+273.3   +108.2/+224.2/+279.0  +105.5/+223.6/+279.8  +108.5/+224.0/+279.3
   Setup shift SS (ps)           +6,558.9              +6,561.0              +6,558.0              +6,561.4
   Hold SS / TT / FF (ps)        +25.2/+22.0/+11.7     +20.5/+18.1/+9.2      +20.5/+18.1/+9.3      +20.5/+18.1/+9.2
   Clock slew / port skew (ps)   31.7 / 12.4           33.9 / 17.0           34.3 / 17.0           33.9 / 17.0
   Synthesized cells             93,873                94,751                94,365                94,874
   IR drop VDD / VSS             1.01 / 0.89%          1.01 / 0.89%          1.01 / 0.89%          1.01 / 0.89%
   DRC judged / stock markers    0 / 70,249            0 / 69,422            0 / 69,496            0 / 69,435
   Power (mW)                    106.08                106.1                 106.1                 106.0
   Coverage lines / branches     99.8 / 98.6%          99.8 / 98.6%          99.8 / 98.6%          99.8 / 98.6%
   Mutants all / control         80 / 100%             80 / 100%             80 / 100%             80 / 100%
   ============================  ====================  ====================  ====================  ====================

Own scripts after each run: scan shift 40 chains (25,066 flops in the base
and eco2, 25,070 in eco1), reset 0 of 5,152 samples unknown, layout checks
8 of 8 (start utilisation 46.7%, SLVT 2.9%), views check PASS. Edit
reports: eco1 48 added, 5 removed, 0 moved, 23 rewired, 4 flops chained;
eco2 64 added, 43 moved, 64 resized; both within the limits of 150 added
and 1,174 moved, with the layout session's setup and hold equal to the
base's (+93.85 / +10.18 ps). Views against the base's: LEF pins equal in
both; eco1's Liberty values within 1.10 ps at SS (``scan_out[36]``), 0.69
at TT and 0.42 at FF, 8 tables of another shape read at the base's points;
eco2's within 0.40 ps. All three mode files refer the port budgets to
``u_coalesce.g_slot[0].record_q[120]``. ``runs/signoff.csv`` holds the
three revisions' figures of this run (commit 8ae4151).

The setup slack at SS rose by 48 ps over run r31's, and hold at FF fell by
2.5 ps. The worst setup path of eco1 runs from ``cmd_ready`` to the
command output's clock gate, and the worst hold path at FF lies in the
command queue (``g_chain_entry``).

4 Runs on other seeds
=====================

The bench of ``make test`` at commit cf83759 (probe top) ran seeds 2 to 5
of the eleven other sign-off runs and of ``deferred_count``, and seeds 1 to
40 of ``random_ready``: 82 of 88 passed. ``workload`` failed at seeds 3 and
4 (7.08 and 6.96 cycles per insert) and 5 (one hit dropped, 6.96 cycles),
``random_ready`` at seeds 16 and 25 (1 and 3 hits dropped) and ``mends`` at
seed 2 (its chain-hits part found a deferred bucket in the sweep whose
expiry it checks). ``kicks`` at seed 5, which failed on the RTL of run r31,
passes.

5 Further DRC draws
===================

The sign-off draw put 44 of eco1's 48 added instances and 86 of eco2's 128
added and resized instances into a checked window (``make eco1_drc_cover``,
``eco2_drc_cover``). Seeds 11 to 13 (eco1) and 11 to 16 (eco2) were started
at one thread each, in the working checkout on the same layouts, and stopped
once their windows had been cut; read with ``flow/drc_cover.py`` at that
point, seed 12 held the rest of eco1's, and seed 14 the most of eco2's (all
six together would have reached 113 of 128). Those two then ran to the end
at 6 threads each, ``signoff run signoff/balkhash_fle.toml -D variant=eco1
--only drc --seed 12`` (and ``variant=eco2 --seed 14``), each with its own
``--out``:

.. table:: Table 3. Further DRC draws

   =========  ======  =============  ===============  =======  =====================================
   Revision   Seed    Judged         Stock markers    Seconds  Edited instances in a checked window
   =========  ======  =============  ===============  =======  =====================================
   eco1       12      0              70,943           1,243    48 of 48 (with the sign-off draw)
   eco2       14      0              73,935           1,243    102 of 128 (with the sign-off draw)
   =========  ======  =============  ===============  =======  =====================================

The other 26 of eco2's instances lie in windows that no draw of these
layouts has checked.

6 Continuous integration
========================

A clean clone of commit 6f33e95 (the release notes and this record aside,
the content of run r32), run with an empty ``HOME`` by ``bash .ci/run``,
ended ``10 passed, 0 failed`` in 14 minutes 43 seconds, longer than the
10 to 12 minutes of earlier rehearsals because the mutants check repeats
the longer mends and kicks runs.
