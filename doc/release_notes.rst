..
   ----------------------------------------------------------------------------
   release_notes.rst : releases of the engine
   ----------------------------------------------------------------------------

===============================
Balkhash-FLE Release Notes
===============================

Section 1 gives release 1.4, section 2 release 1.3, section 3 release 1.2,
section 4 release 1.1 and section 5 release 1.0 as it was released. Where
sections 4 and 5 differ, section 4 gives the items as they stood at release
1.1.

1 Release 1.4
=============

1.1 Release
-----------

Release 1.4 of Balkhash-FLE holds the three revisions of release 1.3, the
base and the revisions eco1 (class threshold) and eco2 (pinned flows never
age), built from one commit. Its RTL, testbench, layout scripts and flow
settings are those of release 1.3, and so are its layouts: the final DEFs
are bit for bit those of run r32. What changed are the constraints, which
now give the macros' clock pins a setup uncertainty beside their hold
uncertainty (section 1.2), and with them the sign-off figures of paths into
the macros.

Release 1.4 is not signed off. In every revision the sign-off command ended
``SIGNOFF OPEN``: every check passed but the mutants, of which 24 of the
30 drawn are caught, where 26 are needed (section 1.6).

The figures of these notes come from run r33: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of commit dd46e9a
beside the lock, with an empty build folder and home folder. It built the
base from its RTL to GDS, applied the two revisions' layout scripts to the
base's routed database and then ran for each revision in turn the sign-off
command, the project's own scripts, the edit report, the DRC-window report
and the hand-off views, and last the comparison of each revision's views
with the base's. It took 143 minutes and ended with exit status 0. The
final DEFs have the MD5 sums ba77134d (base), 9d464d7e (eco1) and f0d895fc
(eco2), those of run r32. The commits after dd46e9a change documents, run
records and ``runs/signoff.csv``, which neither the layout nor the sign-off
command reads. No run with the release bars (``--release``) was made,
because such a run allows no open item.

1.2 Changes since release 1.3
-----------------------------

- Constraints. Each of the 16 clock pins of the macros (``clk`` of each
  shadow and stamp macro, ``rclk`` and ``wclk`` of each register file)
  carries the clocks' setup uncertainty of 35 ps beside its hold
  uncertainty of 13 ps, in every mode. Before, those pins had a hold
  uncertainty alone. The layout's timer took the clocks' 35 ps at them in
  either case, so the layouts did not change. The sign-off command's timer
  took none, so its setup figures of releases 1.0 to 1.3 for paths into
  the macros lack those 35 ps (section 1.6).
- Flow checks. ``make flow_checks`` also fails a clock or pin of the
  functional or shift constraints whose uncertainty lacks the setup or the
  hold value, or lies below 35 ps setup or 8 ps hold, and ``make
  flow_checks_case`` shows it failing on constraints whose macro clock pins
  keep a hold uncertainty alone.
- Documents. The specification, section 10, states both uncertainties at
  the macros' clock pins.

The revisions, their edits and their views are those of release 1.3
(sections 2.3 and 2.6; Table 3).

1.3 Sign-off verdicts
---------------------

Table 1 gives the verdict of each revision's sign-off run and of the
project's own scripts in run r33.

.. table:: Table 1. Verdicts of run r33

   ========  ==============================================  ==========================================
   Revision  Sign-off command                                Own scripts and reports
   ========  ==============================================  ==========================================
   base      SIGNOFF OPEN balkhash_fle (not signed off):     scan shift 40 chains, 25,066 flops; reset
             27 passed; open: mutants; not applicable:       0 of 5,152 unknown; layout checks 8 of 8;
             frozen, antenna, rebuilt, levels, faults,       views check passed
             record
   eco1      SIGNOFF OPEN balkhash_fle-eco1 (not signed      scan shift 40 chains, 25,070 flops; reset
             off): 28 passed; open: mutants; not             0 of 5,152 unknown; layout checks 8 of 8;
             applicable: antenna, rebuilt, levels, faults,   edit report within its limits; views
             record                                          check passed
   eco2      SIGNOFF OPEN balkhash_fle-eco2 (not signed      scan shift 40 chains, 25,066 flops; reset
             off): 28 passed; open: mutants; not             0 of 5,152 unknown; layout checks 8 of 8;
             applicable: antenna, rebuilt, levels, faults,   edit report within its limits; views
             record                                          check passed
   ========  ==============================================  ==========================================

Every check but the mutants passed in each revision. The record check was not
applicable because the run wrote ``runs/signoff.csv``; the other checks that
were not applicable are those of release 1.3 (section 2.4). Among the
command's notes, its ``rtl`` check leaves 3 (base) or 4 (eco1, eco2) compare
points (``u_scanner.deferred_events``) to 20,000 random cycles, and its DRC
deck ran on 162 of the die's 806 windows.

1.4 Figures
-----------

Table 2 gives the main figures of each revision against the limits of the
specification, as run r33 measured them.

.. table:: Table 2. Targets and measured results of release 1.4, run r33

   ===========================  =================  =================  =================  =================
   Target                       Limit              base               eco1               eco2
   ===========================  =================  =================  =================  =================
   Setup, func, SS (ps)         0 or more          +103.9             +103.9             +103.9
   Setup, func, TT / FF (ps)    0 or more          +224.2 / +279.0    +223.6 / +279.8    +224.0 / +279.3
   Setup, shift, SS (ps)        0 or more          +6,464.7           +6,466.9           +6,464.3
   Hold, SS / TT / FF (ps)      0 or more          +20.5/+18.1/+9.2   +20.5/+18.1/+9.3   +20.5/+18.1/+9.2
   Clock slew at registers      60 ps at most      33.9 ps            34.3 ps            33.9 ps
   Port register skew           58.8 ps at most    17.0 ps            17.0 ps            17.0 ps
   Slew, capacitance, fanout    no violation       none               none               none
   Cells synthesized            100,000 ceiling    94,751             94,365             94,874
   Die area, 1.2:1              75,500-76,400 um2  75,802 um2         75,802 um2         75,802 um2
   Starting utilisation         45%                46.7% (own)        base's             base's
   SLVT share                   32% at most        2.9% (own)         2.9% (own)         2.9% (own)
   Keep-out 20 x 24 um          no cells, M1-M4    none (own)         none (own)         none (own)
   Instances added / moved      150 / 1,174        --                 48 / 0             64 / 43
   Frozen: ports, pins, tree    unchanged          --                 unchanged          unchanged
   Static IR drop, VDD / VSS    3% at most         1.01 / 0.89%       1.01 / 0.89%       1.01 / 0.89%
   DRC (kit deck)               0 judged markers   0                  0                  0
   LVS and routing              clean              clean              clean              clean
   Gate-level bench             every run passes   24 of 24           24 of 24           24 of 24
   Netlist equals the RTL       proved             25,067 regs (a)    25,070 regs (a)    25,066 regs (a)
   Crossings                    every one listed   5, listed          5, listed          5, listed
   Longest gap between misses   1 cycle            1                  1                  1
   Hit drops, one hit a cycle   0                  0                  0                  0
   Cycles per insert with room  4.0 at most        3.66               3.66               3.66
   Longest full sweep           2,048 cycles       1,518              1,518              1,518
   Hold answer latency          3 cycles at most   3                  3                  3
   Mutants, all / control       85% / 70%          80 / 100% (open)   80 / 100% (open)   80 / 100% (open)
   Coverage, lines / branches   90% / 90%          99.8 / 98.6%       99.8 / 98.6%       99.8 / 98.6%
   Scan shift, every chain      40 chains pass     40, 25,066 flops   40, 25,070 flops   40, 25,066 flops
   Control outputs after reset  0 unknown          0 of 5,152         0 of 5,152         0 of 5,152
   Power at SS (workload)       --                 106.1 mW           106.1 mW           106.0 mW
   ===========================  =================  =================  =================  =================

Rows marked own are the project's own scripts; the starting utilisation
belongs to the base's floorplan, which the revisions keep. (a) Registers of
the final netlist whose next state was proved equal to the RTL; 3 more in the
base and 4 more in eco1 and eco2 (``u_scanner.deferred_events``) rest on
20,000 random cycles, not on proof (section 1.6). Every SRAM path, the minimum
periods and the power rest on typical-only macro views and are estimates.

Against run r32, on the same layouts: setup in the functional mode at SS fell
from +108.2, +105.5 and +108.5 ps (base, eco1, eco2) to +103.9 ps in each,
because the worst path of each revision now ends at a register file's write
enable (from another register file's read data) and takes the 35 ps setup
uncertainty; TT, FF and hold did not change. Setup in the shift mode at SS
fell from +6,561.0, +6,558.0 and +6,561.4 ps to +6,464.7, +6,466.9 and
+6,464.3 ps on paths to ``scan_out`` pins. That change does not come from the
constraints: the sign-off command's timer, run by hand on eco1's routed
database and SS parasitics of run r33, gave +6,466.95 ps in the shift mode
with the constraints of release 1.3 and with these alike; its cause was not
found. Every other figure of Table 2 equals run r32's.

1.5 Views
---------

``make signoff`` builds the hand-off views of the integration notes, section
7, for each revision as in release 1.3. Each set passed its check in run r33
(``views check: PASS, 0 failed``). In the comparison that ends the run, each
revision's LEF pins equal the base's, and its Liberty values lie within 1.10
ps at SS, 0.69 ps at TT and 0.42 ps at FF (eco1) and within 0.40 ps (eco2) of
the base's, as in run r32, and the base's check gave the clock-to-output lines
of run r32 (integration notes, section 7.5). The mode files of the views carry
both uncertainties at the macros' clock pins.

1.6 Listed misses and open items
--------------------------------

Release 1.4 is not signed off. The items of release 1.3 (section 2.7) stand
as they were, with the figures of run r33 where they changed:

- The sign-off command's mutants check is open in every revision: 24 of 30
  caught (at least 26 needed), control 20 of 20 (``signoff/pending``).
- The setup figures of releases 1.0 to 1.3 (sections 2.5, 4.5 and 5.4) for
  paths into the macros were taken without the 35 ps setup uncertainty,
  since the constraints then gave the macros' clock pins a hold uncertainty
  alone. The sign-off command's timer, run by hand with the constraints of
  release 1.3 on eco1's routed database and SS parasitics of run r33, took
  no setup uncertainty on the path of Table 2's worst setup figure (+138.91
  ps, against +103.91 ps and a 35.00 ps uncertainty with these
  constraints). The layouts of releases 1.0 and 1.1 were not timed again
  with these constraints. Release 1.3's layouts are those of this release,
  whose figures are in Table 2; the layouts of releases 1.0 and 1.1 differ.
- The shift-mode setup figure at SS differs from run r32's on the same
  layouts by more than the constraints account for (section 1.4), and the
  cause was not found.

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 of Balkhash-FLE holds three revisions of the block, built from
one commit: the base and the revisions eco1 (class threshold) and eco2
(pinned flows never age) of release 1.0, on the RTL that carries mends of
faults shown at the ports since release 1.2 (section 2.2). Each revision is a
routed ASAP7 block of 302 x 251 um with 12 SRAM macros, timed at 850 MHz,
with its GDS and hand-off views. Revision eco3 of release 1.1 is no longer
built, because the base now carries its change.

Release 1.3 is not signed off. In every revision the sign-off command ended
``SIGNOFF OPEN``: every check passed but the mutants, of which 24 of the
30 drawn are caught, where 26 are needed (section 2.7).

The figures of these notes come from run r32: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of commit 3fd42cb
beside the lock, with an empty build folder and home folder. It built the
base from its RTL to GDS, applied the two revisions' layout scripts to the
base's routed database and then ran for each revision in turn the sign-off
command, the project's own scripts, the edit report, the DRC-window report
and the hand-off views, and last the comparison of each revision's views
with the base's. It took 131 minutes and ended with exit status 0. The
final DEFs have the MD5 sums ba77134d (base), 9d464d7e (eco1) and f0d895fc
(eco2). The commits after 3fd42cb change documents, run records and
``runs/signoff.csv``, which neither the layout nor the sign-off command
reads. No run with the release bars (``--release``) was made, because such
a run allows no open item.

2.2 Changes since release 1.2
-----------------------------

The RTL in ``rtl/`` changed, so the base was laid out again with the frozen
outline, floorplan, flow settings and layout scripts, and eco1 and eco2
edit its routed database as before. What changed:

- RTL. Mends of faults shown at the ports, each with a testbench run that
  fails on the RTL before the mend and passes after it: a software INSERT
  whose key check meets its entry's failure or linger end inserts its flow
  once (design review, finding 29; ``test=sw_fail_race``, ``sw_merge``),
  a hit to a flow that a kick chain moves sets that flow's stamp, also when
  it waits in the bank's hit queue, and refreshes no other flow (finding
  30; ``test=chain_hits``, ``chain_queued_hit``, ``chain_redirect``,
  ``kicks``), a LOCK_TIMING write while a chain's commands are in flight
  leaves each command its own apply time (``test=apply_write``), a software
  INSERT that finds the coalescing window full waits for an entry
  (``test=sw_window_full``), INSERT_FAIL reports wait in a queue of two
  (``test=fail_queue``), SCAN_DEFERRED adds each cycle's deferrals
  (``test=deferred_count``), and the stamps of expired slots aged 128
  epochs or more are set to the expiry boundary whether or not their row
  is deferred (``test=deferred_stamps``). The records of runs r27 to r30
  and r32 give each fault and its mend.
- Testbench. ``make test`` runs 26 runs, and the sign-off bench's twelve
  hold the new ones as parts of the ``mends`` and ``kicks`` runs. The
  bench's flow-table model applies each command with the ``APPLY_CYCLES``
  under which it was accepted.
- Documents. The interface datasheet (sections 4 and 6.3), the
  specification (sections 6.3, 6.5 and 6.7) and the design review (finding
  30) state the mended behaviour. The integration notes give the views,
  equivalence and pin positions of run r32.
- Layout scripts. eco1's script also edits the read data bits of
  LEARN_CTRL that synthesis ends in an OR gate (bits 11 and 12 in run r32),
  each of which it replaces by the NOR of its inputs ahead of the OAI21.

2.3 Revisions
-------------

Each revision is an RTL patch and a testbench patch in ``eco/`` and a layout
script that edits a copy of the base's routed database; macros, pins, pin
order, the outline and the clock tree stay as they are, which the sign-off
command's frozen check compares against the base's final DEF. No revision
changes the ports. Table 3 gives the revisions.

.. table:: Table 3. Revisions of release 1.3

   ========  ==========================================  ============================
   Revision  Change                                      Layout edit against the base
   ========  ==========================================  ============================
   base      --                                          --
   eco1      5-bit class threshold in ``LEARN_CTRL``     48 instances added, 5
             [12:8], 1 to 16, reset 16; a miss or        removed, none moved; 4 scan
             software insert of a class at or above it   flops stitched in
             is dropped in M1 and counted in
             MISS_DROP_CLASS (design review finding 28)
   eco2      a pinned slot is never expired: the sweep   64 instances added, 64
             read and the locked clear both mask the     resized, 43 of them moved
             pinned lanes in the age compare
   ========  ==========================================  ============================

Each edit stays within the limits of the specification, section 12: at most
150 instances added and at most 1,174 placed standard cells moved.

2.4 Sign-off verdicts
---------------------

Table 4 gives the verdict of each revision's sign-off run and of the
project's own scripts in run r32.

.. table:: Table 4. Verdicts of run r32

   ========  ==============================================  ==========================================
   Revision  Sign-off command                                Own scripts and reports
   ========  ==============================================  ==========================================
   base      SIGNOFF OPEN balkhash_fle (not signed off):     scan shift 40 chains, 25,066 flops; reset
             27 passed; open: mutants; not applicable:       0 of 5,152 unknown; layout checks 8 of 8;
             frozen, antenna, rebuilt, levels, faults,       views check passed
             record
   eco1      SIGNOFF OPEN balkhash_fle-eco1 (not signed      scan shift 40 chains, 25,070 flops; reset
             off): 28 passed; open: mutants; not             0 of 5,152 unknown; layout checks 8 of 8;
             applicable: antenna, rebuilt, levels, faults,   edit report within its limits; views
             record                                          check passed
   eco2      SIGNOFF OPEN balkhash_fle-eco2 (not signed      scan shift 40 chains, 25,066 flops; reset
             off): 28 passed; open: mutants; not             0 of 5,152 unknown; layout checks 8 of 8;
             applicable: antenna, rebuilt, levels, faults,   edit report within its limits; views
             record                                          check passed
   ========  ==============================================  ==========================================

Every check but the mutants passed in each revision. The record check was
not applicable because the run wrote ``runs/signoff.csv``. Not applicable
otherwise: the kit has no antenna rules, no view is committed for a rebuild
check, no macro is a hardened block of the project, no fault of the
project's own is listed, and the base has no frozen reference. Among the
command's notes, its ``rtl`` check leaves 4 compare points
(``u_scanner.deferred_events``) to 20,000 random cycles in each revision,
and its DRC deck ran on 162 of the die's 806 windows.

2.5 Figures
-----------

Table 5 gives the main figures of each revision against the limits of the
specification, as run r32 measured them.

.. table:: Table 5. Targets and measured results of release 1.3, run r32

   ===========================  =================  =================  =================  =================
   Target                       Limit              base               eco1               eco2
   ===========================  =================  =================  =================  =================
   Setup, func, SS (ps)         0 or more          +108.2             +105.5             +108.5
   Setup, func, TT / FF (ps)    0 or more          +224.2 / +279.0    +223.6 / +279.8    +224.0 / +279.3
   Setup, shift, SS (ps)        0 or more          +6,561.0           +6,558.0           +6,561.4
   Hold, SS / TT / FF (ps)      0 or more          +20.5/+18.1/+9.2   +20.5/+18.1/+9.3   +20.5/+18.1/+9.2
   Clock slew at registers      60 ps at most      33.9 ps            34.3 ps            33.9 ps
   Port register skew           58.8 ps at most    17.0 ps            17.0 ps            17.0 ps
   Slew, capacitance, fanout    no violation       none               none               none
   Cells synthesized            100,000 ceiling    94,751             94,365             94,874
   Die area, 1.2:1              75,500-76,400 um2  75,802 um2         75,802 um2         75,802 um2
   Starting utilisation         45%                46.7% (own)        base's             base's
   SLVT share                   32% at most        2.9% (own)         2.9% (own)         2.9% (own)
   Keep-out 20 x 24 um          no cells, M1-M4    none (own)         none (own)         none (own)
   Instances added / moved      150 / 1,174        --                 48 / 0             64 / 43
   Frozen: ports, pins, tree    unchanged          --                 unchanged          unchanged
   Static IR drop, VDD / VSS    3% at most         1.01 / 0.89%       1.01 / 0.89%       1.01 / 0.89%
   DRC (kit deck)               0 judged markers   0                  0                  0
   LVS and routing              clean              clean              clean              clean
   Gate-level bench             every run passes   24 of 24           24 of 24           24 of 24
   Netlist equals the RTL       proved             25,067 regs (a)    25,070 regs (a)    25,066 regs (a)
   Crossings                    every one listed   5, listed          5, listed          5, listed
   Longest gap between misses   1 cycle            1                  1                  1
   Hit drops, one hit a cycle   0                  0                  0                  0
   Cycles per insert with room  4.0 at most        3.66               3.66               3.66
   Longest full sweep           2,048 cycles       1,518              1,518              1,518
   Hold answer latency          3 cycles at most   3                  3                  3
   Mutants, all / control       85% / 70%          80 / 100% (open)   80 / 100% (open)   80 / 100% (open)
   Coverage, lines / branches   90% / 90%          99.8 / 98.6%       99.8 / 98.6%       99.8 / 98.6%
   Scan shift, every chain      40 chains pass     40, 25,066 flops   40, 25,070 flops   40, 25,066 flops
   Control outputs after reset  0 unknown          0 of 5,152         0 of 5,152         0 of 5,152
   Power at SS (workload)       --                 106.1 mW           106.1 mW           106.0 mW
   ===========================  =================  =================  =================  =================

Rows marked own are the project's own scripts; the starting utilisation
belongs to the base's floorplan, which the revisions keep. (a) Registers of
the final netlist whose next state was proved equal to the RTL; 3 more in
the base and 4 more in eco1 and eco2 (``u_scanner.deferred_events``) rest
on 20,000 random cycles, not on proof (section 2.7). Every SRAM path, the
minimum periods and the power rest on typical-only macro views and are
estimates.

2.6 Views
---------

``make signoff`` builds, for each revision, the hand-off views of the
integration notes, section 7, in ``build/balkhash_fle/views``,
``build/eco1/views`` and ``build/eco2/views``: GDS, abstract LEF, Liberty at
SS, TT and FF (each corner written in a session of its own that reads only
that corner's libraries, from the functional constraints without the
outside driver), the routed netlist, SPEF per corner and the SDC of each
mode. Each set passed its check in run r32 (``views check: PASS, 0
failed``). In the comparison that ends the run, each revision's LEF pins
equal the base's, and its Liberty values lie within 1.10 ps at SS, 0.69 ps
at TT and 0.42 ps at FF (eco1) and within 0.40 ps (eco2) of the base's. The
base's pins keep their edges and layers, but the misses, hits, commands and
host queues sit at other positions along their edges than in release 1.1,
so a chip floorplan made for release 1.1 must take them from the LEF. The
integration notes, sections 7 and 8, give the views, the equivalence of the
routed netlists and the pin edges of run r32.

2.7 Listed misses and open items
--------------------------------

Release 1.3 is not signed off. The README's known weaknesses give each item
in full; in short:

- The sign-off command's mutants check is open in every revision: 24 of 30
  caught (at least 26 needed), control 20 of 20 (``signoff/pending``).
  Mutants 0 and 14 are proved invisible at their unit's ports (``make
  mutant_proofs``); mutants 1 and 3 differ from the RTL only in cycles that
  no bench run reaches (``make mutant_reach``); mutant 11 needs a full
  chain queue that three proofs did not rule out; mutant 31 changes only
  how many stamps are read. Three attempts on mutants 1 and 3 missed, and
  the design and the draw are not changed to remove them.
- Runs of the sign-off bench on other seeds fail in 6 of 88 trials:
  ``workload`` at seeds 3 to 5 (insert rate as the bench measures it, and
  one hit dropped at seed 5), ``random_ready`` at seeds 16 and 25 (1 and 3
  hits dropped) and ``mends`` at seed 2 (a sweep that cannot be judged).
- A hit that the last kick chain sends on to its victim's new location is
  compared with the next chain's buckets at the location that it names, so
  one that lands in a bucket which the next chain has read, on a flow which
  that chain then moves, can be lost. It was found by reading the RTL, and
  no bench run has shown it.
- The sign-off command's ``rtl`` check leaves 3 (base) or 4 (eco1, eco2)
  compare points of ``u_scanner.deferred_events`` to random cycles; the
  equivalence checker proves each routed netlist at its ports and macro
  pins with registers free (integration notes, section 7.6).
- Hits of distinct flows at one stamp bank every second cycle cannot all be
  stamped while inserts or a sweep use that bank: 18.7% are dropped with
  inserts (bench, asserted at 54.2% at most).
- The DRC deck checks 162 of the die's 806 windows a run. A further draw
  for each revision (seeds 12 and 14) put all 48 added instances of eco1
  and 102 of the 128 added and resized instances of eco2 into a checked
  window, each draw with 0 judged markers; eco2's other 26 lie in windows
  that no draw of these layouts has checked.
- The Liberty models carry no derates, and the chip must derate the block's
  arcs as its own cells; the three SPEF files come from the kit's one set of
  extraction rules and hold the same values.

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 changes the documents only. The RTL, the constraints, the flow
settings, the layout scripts and the testbench are those of release 1.1, and
so are the four revisions' layouts, views and figures, which come from run
r26 on commit b7d7730 (section 4). No layout or sign-off run was made for
release 1.2, because neither reads the documents.

3.2 Changes since release 1.1
-----------------------------

The interface datasheet, the specification and the integration notes now
state the rules below as the design behaves. No figure of release 1.1
changed.

- Interface datasheet: the eco1 threshold's 8-cycle bound counts from the
  WRITE's execution (section 9.1), and packets to the host leave in one fixed
  order, each sent whole (section 5.2). Section 5.1 gives when a READ
  executes, that the beats of a packet may have gaps and that a software
  INSERT meets the class filter when it enters the coalescing stage.
  Section 3.1 gives the last merging miss in port cycles, that a merge that
  finds the check queue full is not counted in MISS_MERGED and that key
  checks have no guaranteed rate. Section 4 gives the edge from which
  ``APPLY_CYCLES`` counts and what 0 means, section 3.3 the query registered
  at the end of a reset, section 2.3 how long an offered word stays, and
  section 6 the width of SWEEP_CYCLES, when SWEEPS counts, a write of
  ``EPOCH_US`` and clearing sweep enable. Section 7.1 gives the epoch and
  the first RESYNC beat after a core reset, and section 8 the wait of room
  inserts into one bucket.
- Specification: the hit filter can drop first hits of repeated flows that
  meet a sweep or inserts (section 11.5), key checks have no guaranteed rate
  (section 11.1), room inserts into one bucket wait for its lock (section
  11.2), and rule 1 of section 6.7 counts the apply time from the command's
  transfer edge.
- Integration notes, section 2: the order of the two resets at power-up.

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 of Balkhash-FLE holds four revisions of the block, built from
one commit: the base, the two late changes of release 1.0 as revisions eco1
(class threshold) and eco2 (pinned flows never age), and revision eco3,
which fixes a fault of the released RTL in the key check of a software
INSERT (the Balkhash-FLE specification, section 12.3). Each revision is a
routed ASAP7 block of 302 x 251 um with 12 SRAM macros, timed at 850 MHz,
with its GDS and hand-off views.

The figures of these notes come from run r26: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone of commit b7d7730,
which built the base from its RTL to GDS, applied the three revisions'
layout scripts to the base's routed database and then ran for each revision
in turn the sign-off command with the release bars, the project's own
scripts, the edit report, the DRC-window report and the hand-off views, and
last the comparison of each revision's views with the base's. It took 227
minutes and ended with exit status 0. The final DEFs of the base, eco1 and
eco2 are bit for bit those of release 1.0 (MD5 42298fd7, 9e424f94 and
1f2ef945), and eco3's is that of run r24 (42a9b563). The commits after
b7d7730 change mutant 0's proof script and its make targets, the tools
notes, run records and documents, which neither the layout nor the sign-off
command reads.

4.2 Changes since release 1.0
-----------------------------

The RTL in ``rtl/``, the constraints, the flow settings and the layout
scripts of the base, eco1 and eco2 are those of release 1.0, and so are
their layouts. What changed:

- Revision eco3 (design review, finding 29). The window model, brought to
  the released RTL with every check on, found that a software INSERT whose
  key check falls in the cycle in which its entry's chain fails revives that
  entry, while a miss of the same flow takes a second one, so the flow can
  be inserted twice. The base, eco1 and eco2 carry the fault. Revision eco3
  is the base with the fix: an RTL, testbench and model patch in
  ``eco/eco3`` and a layout script on the base's routed database that adds
  128 instances, moves none and rewires 34 pins (specification, section
  12.3; interface datasheet, section 9.3).
- Testbench. The kicks run sends a hit 3 to 9 cycles after a chain's miss
  in banks 2 and 3, which catches control mutant 107. The sweep length is
  held to 1,600 cycles on every sweep that the bench reads, the stamps run
  checks that repeated hits of one flow lose no stamp and that at most 54.2%
  of distinct-flow hits are dropped (specification, section 11). Each of
  these assertions was seen to fail on a deliberately slowed copy of the RTL.
  The room inserts between kick chains were already held to 4 cycles each in
  release 1.0, whose notes gave that figure as not asserted. The
  probe top asserts that the chain queue never refuses an inserter command,
  and its run ``test=sw_fail_race`` reproduces finding 29.
- Protocol models (specification, section 13). The window model describes
  the released RTL with every check on; the start model reaches a rewind
  while responses of the rewound insert wait in the response queues; eco1's
  class drop and eco2's pinned rule are modelled as patches in ``eco/``
  (``make eco1_model``, ``eco2_model``), and eco3's model patch is the
  window model's fix. Every model runs in under 300 s at 4 threads.
- Mutants. Mutants 0 and 14 are proved invisible at their unit's ports by
  the model checker (``make mutant_proofs``); mutant 0's proof covers each
  of the three places where the unit reads a slot's hold mask, and ``make
  mutant_proof_cases`` shows it failing on two bad copies of the unit.
  Mutants 11 and 28 survive and are listed in section 4.7.
- Equivalence. ``make equiv_final``, ``equiv_final_eco1``,
  ``equiv_final_eco2`` and ``equiv_final_eco3`` prove each routed netlist
  equal to its RTL at the ports and macro pins with the equivalence
  checker.
- DRC of the edits. Further DRC draws (runs r22 and r24) put every added and
  resized instance of eco1, eco2 and eco3 into a window that the kit's deck
  checked, each draw with 0 judged markers.

4.3 Revisions
-------------

Each revision is an RTL patch and a testbench patch in ``eco/`` and a layout
script that edits a copy of the base's routed database; macros, pins, pin
order, the outline and the clock tree stay as they are, which the sign-off
command's frozen check compares against the base's final DEF. No revision
changes the ports. Table 6 gives the revisions.

.. table:: Table 6. Revisions of release 1.1

   ========  ==========================================  ============================
   Revision  Change                                      Layout edit against the base
   ========  ==========================================  ============================
   base      --                                          --
   eco1      5-bit class threshold in ``LEARN_CTRL``     45 instances added, 5
             [12:8], 1 to 16, reset 16; a miss or        removed, none moved; 4 scan
             software insert of a class at or above it   flops stitched into chain
             is dropped in M1 and counted in             37
             MISS_DROP_CLASS (design review finding 28)
   eco2      a pinned slot is never expired: the sweep   78 instances added, 50
             read and the locked clear both mask the     resized, 26 of them moved
             pinned lanes in the age compare
   eco3      the key check of a software INSERT counts   128 instances added, none
             an entry that fails or ends its linger in   moved, 34 pins rewired; no
             the compare cycle as ended (design review   flop added
             finding 29)
   ========  ==========================================  ============================

Each edit stays within the limits of the specification, section 12: at most
150 instances added and at most 1% of the base's 117,493 placed standard
cells (1,174) moved. Revision eco3 carries only the fix of finding 29, on
the base; eco1 and eco2 do not carry it (section 4.7).

4.4 Sign-off verdicts
---------------------

Table 7 gives the verdict of each revision's sign-off run and of the
project's own scripts in run r26.

.. table:: Table 7. Verdicts of run r26

   ========  ==============================================  ==========================================
   Revision  Sign-off command, with the release bars         Own scripts and reports
   ========  ==============================================  ==========================================
   base      SIGNOFF PASS balkhash_fle: 29 passed; not       scan shift 40 chains, 23,967 flops; reset
             applicable: frozen, antenna, rebuilt, levels,   0 of 5,152 unknown; layout checks 8 of 8;
             faults                                          views check passed
   eco1      SIGNOFF PASS balkhash_fle-eco1: 30 passed;      scan shift 40 chains, 23,971 flops; reset
             not applicable: antenna, rebuilt, levels,       0 of 5,152 unknown; layout checks 8 of 8;
             faults                                          edit report within its limits; views
                                                             check passed
   eco2      SIGNOFF PASS balkhash_fle-eco2: 30 passed;      scan shift 40 chains, 23,967 flops; reset
             not applicable: antenna, rebuilt, levels,       0 of 5,152 unknown; layout checks 8 of 8;
             faults                                          edit report within its limits; views
                                                             check passed
   eco3      SIGNOFF PASS balkhash_fle-eco3: 30 passed;      scan shift 40 chains, 23,967 flops; reset
             not applicable: antenna, rebuilt, levels,       0 of 5,152 unknown; layout checks 8 of 8;
             faults                                          edit report within its limits (128 of
                                                             150 added, 0 moved); views check passed
   ========  ==============================================  ==========================================

The record check compared each revision's figures with ``runs/signoff.csv``,
which runs r23 (base, eco1 and eco2) and r24 (eco3) wrote, and found every
one within its tolerance. Not applicable: the kit has no antenna rules, no
view is committed for a rebuild check, no macro is a hardened block of the
project, no fault of the project's own is listed, and the base has no frozen
reference. The sign-off command's notes are those of release 1.0 (section
4.3) for every revision.

The last step of ``make signoff``, the report of how each revision's views
differ from the base's, passed for all three revisions (section 4.6). In
run r25 (commit e575a7b), with the same verdicts, that step could not read
eco3's Liberty models, whose output arcs have other load index points than
the base's, and ended the command with exit status 2; commit 6cdd597 mended
its script.

4.5 Figures
-----------

Table 8 gives the main figures of each revision against the limits of the
specification, as run r26 measured them.

.. table:: Table 8. Targets and measured results of release 1.1, run r26

   ===========================  =================  =================  =================  =================  =================
   Target                       Limit              base               eco1               eco2               eco3
   ===========================  =================  =================  =================  =================  =================
   Setup, func, SS (ps)         0 or more          +75.8              +73.8              +73.3              +37.3
   Setup, func, TT / FF (ps)    0 or more          +197.5 / +260.4    +199.1 / +259.0    +198.8 / +259.8    +198.6 / +259.7
   Setup, shift, SS (ps)        0 or more          +6,511.1           +6,509.1           +6,508.7           +6,509.9
   Hold, SS / TT / FF (ps)      0 or more          +31.4/+24.5/+11.0  +31.4/+24.5/+11.0  +31.4/+24.5/+11.0  +31.4/+24.5/+11.0
   Clock slew at registers      60 ps at most      32.4 ps            32.4 ps            32.4 ps            32.4 ps
   Port register skew           58.8 ps at most    13.9 ps            13.9 ps            13.9 ps            13.9 ps
   Slew, capacitance, fanout    no violation       none               none               none               none
   Cells synthesized            100,000 ceiling    86,703             85,748             85,461             87,446
   Die area, 1.2:1              75,500-76,400 um2  75,802 um2         75,802 um2         75,802 um2         75,802 um2
   Starting utilisation         45%                45.3% (own)        base's             base's             base's
   SLVT share                   32% at most        3.8% (own)         3.8% (own)         3.8% (own)         3.8% (own)
   Keep-out 20 x 24 um          no cells, M1-M4    none (own)         none (own)         none (own)         none (own)
   Instances added / moved      150 / 1,174        --                 45 / 0             78 / 26            128 / 0
   Frozen: ports, pins, tree    unchanged          --                 unchanged          unchanged          unchanged
   Static IR drop, VDD / VSS    3% at most         1.01 / 0.89%       1.01 / 0.89%       1.01 / 0.89%       1.01 / 0.89%
   DRC (kit deck)               0 judged markers   0                  0                  0                  0
   LVS and routing              clean              clean              clean              clean              clean
   Gate-level bench             every run passes   24 of 24           24 of 24           24 of 24           24 of 24
   Netlist equals the RTL       proved             23,971 regs (a)    23,975 regs (a)    23,971 regs (a)    23,971 regs (a)
   Crossings                    every one listed   5, listed          5, listed          5, listed          5, listed
   Longest gap between misses   1 cycle            1                  1                  1                  1
   Hit drops, one hit a cycle   0                  0                  0                  0                  0
   Cycles per insert with room  4.0 at most        3.65               3.65               3.65               3.65
   Longest full sweep           2,048 cycles       1,520              1,520              1,520              1,520
   Hold answer latency          3 cycles at most   3                  3                  3                  3
   Mutants, all / control       85% / 70%          86.7 / 100%        86.7 / 100%        86.7 / 100%        86.7 / 100%
   Coverage, lines / branches   90% / 90%          99.6 / 98.5%       99.6 / 98.5%       99.6 / 98.5%       99.6 / 98.5%
   Scan shift, every chain      40 chains pass     40, 23,967 flops   40, 23,971 flops   40, 23,967 flops   40, 23,967 flops
   Control outputs after reset  0 unknown          0 of 5,152         0 of 5,152         0 of 5,152         0 of 5,152
   Power at SS (workload)       --                 105.1 mW           105.1 mW           105.1 mW           105.1 mW
   ===========================  =================  =================  =================  =================  =================

The figures equal those of the earlier runs of the same layouts (r18 and r23
for the base, r20 and r23 for eco1 and eco2, r24 for eco3), but the control
mutants, 20 of 20 since run r23 (19 of 20 in release 1.0). Rows marked own
are the project's own scripts; the starting utilisation belongs to the
base's floorplan, which the revisions keep. (a) Registers of the final
netlist matched to the RTL; 5 compare points (``u_scanner.deferred_events``)
rest on 20,000 random cycles, not on proof (section 4.7). Every SRAM path,
the minimum periods and the power rest on typical-only macro views and are
estimates.

4.6 Views
---------

``make signoff`` builds, for each revision, the hand-off views of the
integration notes, section 7, in ``build/balkhash_fle/views``,
``build/eco1/views``, ``build/eco2/views`` and ``build/eco3/views``: GDS,
abstract LEF, Liberty at SS, TT and FF (each corner written in a session of
its own that reads only that corner's libraries, from the functional
constraints without the outside driver), the routed netlist, SPEF per corner
and the SDC of each mode. Each set passed its check in run r26 (``views
check: PASS, 0 failed`` in each). In the comparison that ends run r26, each
revision's LEF pins equal the base's, and
its Liberty values lie within 1.44 ps at SS, 1.27 ps at TT and 1.07 ps at FF
(eco1) and within 0.03 ps (eco2) of the base's. eco3's models differ more:
the minimum period of ``core_clk`` is 37.8 ps longer at SS (16.5 ps at TT),
from the edit's slower key-check path. At the outputs ``host_out_data`` its
clock-to-output delays differ by up to 7.1 ps at SS (4.6 at TT, 3.4 at FF),
its output transitions at the largest load by up to 12.7 ps, and its pin
loads by up to 2.56 fF; setup and hold differ by up to 1.44 ps
(``scan_in[24]``). 513 output tables at SS (512 at TT and FF) have other
load points and were read at the base's, 952 points of them outside eco3's
range and not compared. The integration notes, sections
7.4 and 7.6, give each revision's views and the equivalence of the routed
netlists.

4.7 Listed misses and open items
--------------------------------

Every check of the sign-off command passed or had nothing to judge on each
revision, and ``signoff/pending`` is empty. These misses and weaknesses stay
listed:

- Finding 29 in the base, eco1 and eco2 (design review): a software INSERT
  whose key check falls in the cycle in which its entry's chain fails
  revives that entry, while a miss of the same flow takes a second one, so
  the flow can be inserted twice. Only eco3 carries the fix; no revision
  carries it together with eco1's or eco2's change. On the base RTL the
  probe run ``test=sw_fail_race`` fails (two entries of the flow at gap 14),
  so ``make test`` fails, and the window model fails after 83,220 states, so
  ``make model`` fails; both are kept as listed misses.
- Finding 30 (design review), in every revision: a hit that arrives while a
  kick chain moves its flow, after the chain has read the flow's stamp, is
  lost, and the moved flow keeps its older stamp. The kicks run's trials
  show it for hits 7 or more cycles after the new flow's miss, and the bench
  accepts such a stamp. It has no fix.
- Mutant 11 of the sign-off draw survives in every revision. It takes a
  command push without ``chain_ready``, which cannot fire unless the
  16-deep chain queue fills. The probe top asserts in every run that the
  queue never refuses an inserter command, but three attempts at a proof
  missed: the equivalence checker ended INCONCLUSIVE after 1,500 s,
  k-induction at depth 24 stayed undecided, and a bounded check of 32
  cycles (``make formal_chain``) passes without reaching a full queue.
- Mutant 28 survives in every revision. It lets the hit filter reuse a
  stale entry and changes only how many stamps are read (1,410 against
  1,402 reads over 40 epochs, no drop in either), a figure that the
  specification does not bound.
- Mutants 0 and 14 survive the bench and are proved invisible at their
  unit's ports by the model checker (``make mutant_proofs``, 45 s for both
  on commit 171982b). Mutant 0 lets the hold mask of check slot 2 change
  while the slot is empty. Its proof runs on the released unit beside the
  mutant's mask, with the register files' read data free in every cycle,
  and asserts that the two masks agree while the slot is valid and that
  the requeue register loads the mask of a valid slot only; an earlier form
  of the proof left the reads of the mask to a reading, which missed the
  requeue register's. That the unit reads a mask in no other place is
  checked on the source text, line by line, not proved on the netlist.
  Seven proofs of the two whole units equal at their ports ended without
  an answer (record of run r26), the equivalence checker's among them
  (INCONCLUSIVE at 1,800 s).
  Mutant 14's proof holds once the core reset has been held for three
  cycles.
- Hits of distinct flows at one stamp bank every second cycle cannot all be
  stamped while inserts or a sweep use that bank: 19.1% are dropped with
  inserts (bench, asserted at 54.2% at most), and about 100 per sweep
  without (interface datasheet, section 8).
- The bench reads the sweep length from an 11-bit register, which wraps at
  2,048 cycles, so a sweep longer than 2,047 cycles is seen only if it never
  ends. The bench asserts 1,600 cycles at most on every sweep it reads.
- After each kick chain the first room inserts refill the insert pipeline.
  The bench holds the room inserts between chains to 4 cycles each (3.92)
  and prints the mean over all room pairs (3.86) without a bound, because
  the specification gives none for the pairs next to a chain.
- The sign-off command's own equivalence check leaves 5 compare points
  (``u_scanner.deferred_events``) to 20,000 random cycles in each revision.
  The equivalence checker proves each routed netlist at its ports and macro
  pins with registers free, so those registers are proved through the ports
  only (integration notes, section 7.6).
- The start model's limit of two undecided inserts, and the window model's
  checks of an older software action, of a released free entry and of a
  command accepted without its owner's lock, have not been seen to fail
  (specification, section 13.7).
- Global routing of the base ended with 4 overflowed tracks on M6 (run r17,
  the layout that every revision keeps), with free tracks under each;
  detailed routing closes with 0 violations. Three changes aimed at that
  spot did not clear it (best: 1 track, run r15).
- Revision eco3's setup slack at SS, +37.3 ps, is half the base's, in a path
  from ``m2_match_q`` through a tag pending mask and the new linger-end tree
  to ``check_count_q``.
- The DRC deck checks 162 of the die's 806 windows in each run. Further
  draws put every added and resized instance of eco1 and eco2 (runs r21 and
  r22) and of eco3 (run r24, seeds 11, 12, 14 and 15) into a checked window,
  each with 0 judged markers; the rest of the die has been drawn only as far
  as those draws reached.
- The Liberty models carry no derates, and the chip must derate the block's
  arcs as its own cells; the three SPEF files come from the kit's one set of
  extraction rules and hold the same values.

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 of Balkhash-FLE holds three revisions of the block, built from
one commit: the base, and the two late changes of the Balkhash-FLE
specification, section 12, as revisions eco1 (class threshold) and eco2
(pinned flows never age). Each revision is a routed ASAP7 block of 302 x 251
um with 12 SRAM macros, timed at 850 MHz, with its GDS and hand-off views.

One ``make signoff`` from a clean checkout builds the base from its RTL to
GDS, applies each revision's layout script to the base's routed database,
and then runs for each revision in turn the sign-off command, the project's
own scripts, a revision's edit report and the hand-off views. The figures of
these notes come from run r21, that command on commit 2204540 with
``SIGNOFF_FLAGS=--release``, and equal those of runs r18 (base) and r20
(revisions), whose final DEFs r21 rebuilt bit for bit. The commits after
2204540 change only documents, run records and an option of the DRC-window
report; a clean clone of commit efd9f4f rebuilt the same three final DEFs.

5.2 Revisions
-------------

The base is the design frozen at commit ca1afeb with the fixes of design
review findings 18 to 27. Each revision is an RTL patch and a testbench patch
in ``eco/`` and a layout script that edits a copy of the base's routed
database; macros, pins, pin order, the outline and the clock tree stay as
they are, which the sign-off command's frozen check compares against the
base's final DEF. The interface datasheet, section 9, gives what each
revision changes at the ports and registers; there is no change at the
ports. Table 9 gives the revisions.

.. table:: Table 9. Revisions of release 1.0

   ========  ==========================================  ============================
   Revision  Change                                      Layout edit against the base
   ========  ==========================================  ============================
   base      --                                          --
   eco1      5-bit class threshold in ``LEARN_CTRL``     45 instances added, 5
             [12:8], 1 to 16, reset 16; a miss or        removed, none moved; 4 scan
             software insert of a class at or above it   flops stitched into chain
             is dropped in M1 and counted in             37
             MISS_DROP_CLASS (design review finding 28)
   eco2      a pinned slot is never expired: the sweep   78 instances added, 50
             read and the locked clear both mask the     resized, 26 of them moved
             pinned lanes in the age compare             (a swap to a cell of
                                                         another width keeps the
                                                         origin of a mirrored cell)
   ========  ==========================================  ============================

Each edit stays within the limits of the specification, section 12: at most
150 instances added and at most 1% of the base's 117,493 placed standard
cells (1,174) moved. The four threshold flops of eco1 hang on the existing
clock leaf of ``LEARN_CTRL``'s clock gate, with no new tree buffer, and are
stitched into scan chain 37, which grows from 615 to 619 flops.

5.3 Sign-off verdicts
---------------------

Table 10 gives the verdict of each revision's sign-off run and of the
project's own scripts in run r21.

.. table:: Table 10. Verdicts of run r21

   ========  ==============================================  ==========================================
   Revision  Sign-off command, with the release bars         Own scripts and reports
   ========  ==============================================  ==========================================
   base      SIGNOFF PASS balkhash_fle: 29 passed; not       scan shift 40 chains, 23,967 flops; reset
             applicable: frozen, antenna, rebuilt, levels,   0 unknown; layout checks 8 of 8; views
             faults                                          check passed
   eco1      SIGNOFF PASS balkhash_fle-eco1: 30 passed;      scan shift 40 chains, 23,971 flops; reset
             not applicable: antenna, rebuilt, levels,       0 unknown; layout checks 8 of 8; edit
             faults                                          report within its limits; views check
                                                             passed
   eco2      SIGNOFF PASS balkhash_fle-eco2: 30 passed;      scan shift 40 chains, 23,967 flops; reset
             not applicable: antenna, rebuilt, levels,       0 unknown; layout checks 8 of 8; edit
             faults                                          report within its limits; views check
                                                             passed
   ========  ==============================================  ==========================================

The record check compared each revision's figures with ``runs/signoff.csv``,
which runs r18 (base) and r20 (revisions) wrote, and every figure but the
simulator's run time was equal. Not applicable: the kit has no antenna
rules, no view is committed for a rebuild check, no macro is a hardened
block of the project, and no fault of the project's own is listed. The
sign-off command's notes that apply to every revision: the SRAM macros'
timing views are typical only, so paths through them are estimates; one set
of RC rules serves the slow and the fast corner; the kit has no LVS deck, so
LVS traced the GDS's metal and vias to the cells' pins; the DRC deck ran on
162 of the die's 806 windows; the macros' power is what Liberty and the
configuration state.

5.4 Figures
-----------

Table 11 gives the main figures of each revision against the limits of the
specification.

.. table:: Table 11. Targets and measured results of release 1.0

   ===========================  =================  =================  =================  =================
   Target                       Limit              base               eco1               eco2
   ===========================  =================  =================  =================  =================
   Setup, func, SS (ps)         0 or more          +75.8              +73.8              +73.3
   Setup, func, TT / FF (ps)    0 or more          +197.5 / +260.4    +199.1 / +259.0    +198.8 / +259.8
   Setup, shift, SS (ps)        0 or more          +6,511.1           +6,509.1           +6,508.7
   Hold, SS / TT / FF (ps)      0 or more          +31.4/+24.5/+11.0  +31.4/+24.5/+11.0  +31.4/+24.5/+11.0
   Clock slew at registers      60 ps at most      32.4 ps            32.4 ps            32.4 ps
   Port register skew           58.8 ps at most    13.9 ps            13.9 ps            13.9 ps
   Slew, capacitance, fanout    no violation       none               none               none
   Cells synthesized            100,000 ceiling    86,703             85,748             85,461
   Die area, 1.2:1              75,500-76,400 um2  75,802 um2         75,802 um2         75,802 um2
   Starting utilisation         45%                45.3% (own)        base's             base's
   SLVT share                   32% at most        3.8% (own)         3.8% (own)         3.8% (own)
   Keep-out 20 x 24 um          no cells, M1-M4    none (own)         none (own)         none (own)
   Instances added / moved      150 / 1,174        --                 45 / 0             78 / 26
   Frozen: ports, pins, tree    unchanged          --                 unchanged          unchanged
   Static IR drop, VDD / VSS    3% at most         1.01 / 0.89%       1.01 / 0.89%       1.01 / 0.89%
   DRC (kit deck)               0 judged markers   0                  0                  0
   LVS and routing              clean              clean              clean              clean
   Gate-level bench             every run passes   24 of 24           24 of 24           24 of 24
   Netlist equals the RTL       proved             23,971 regs (a)    23,975 regs (a)    23,971 regs (a)
   Crossings                    every one listed   5, listed          5, listed          5, listed
   Longest gap between misses   1 cycle            1                  1                  1
   Hit drops, one hit a cycle   0                  0                  0                  0
   Cycles per insert with room  4.0 at most        3.65               3.65               3.65
   Longest full sweep           2,048 cycles       1,520              1,520              1,520
   Hold answer latency          3 cycles at most   3                  3                  3
   Mutants, all / control       85% / 70%          86.7 / 95%         86.7 / 95%         86.7 / 95%
   Coverage, lines / branches   90% / 90%          99.6 / 98.5%       99.6 / 98.5%       99.6 / 98.5%
   Scan shift, every chain      40 chains pass     40, 23,967 flops   40, 23,971 flops   40, 23,967 flops
   Control outputs after reset  0 unknown          0 of 5,152         0 of 5,152         0 of 5,152
   Power at SS (workload)       --                 105.1 mW           105.1 mW           105.1 mW
   ===========================  =================  =================  =================  =================

The base's figures were measured in run r18 and the revisions' in run r20,
and run r21 measured the same from the same routed databases. Rows marked
own are the project's own scripts; the starting utilisation belongs to the
base's floorplan, which the revisions keep. (a) Registers of the final
netlist matched to the RTL; 5 compare points (``u_scanner.deferred_events``)
rest on 20,000 random cycles, not on proof. Every SRAM path, the minimum
periods and the power rest on typical-only macro views and are estimates.

5.5 Views
---------

``make signoff`` builds, for each revision, the hand-off views of the
integration notes, section 7, in ``build/balkhash_fle/views``,
``build/eco1/views`` and ``build/eco2/views``: GDS, abstract LEF, Liberty at
SS, TT and FF (each corner written in a session of its own, from the
functional constraints without the outside driver), the routed netlist, SPEF
per corner and the SDC of each mode. Each set passed its check in run
r21 (``views check: PASS, 0 failed`` in each), and ``make
eco1_views_compare`` and ``eco2_views_compare`` found each revision's LEF
pins equal to the base's and its Liberty values within 1.44 ps (eco1) and
0.03 ps (eco2) of the base's. The integration notes, section 7, give the
clock latency and port timing that the models carry.

The SRAM macros have typical-only timing views, which serve at every corner
with a 10% derate in the sign-off constraints. The register paths through
the macros, the minimum periods of the models and the macros' power are
therefore estimates. No port arc passes through a macro.

5.6 Listed misses and open items
--------------------------------

Every check of the sign-off command passed or had nothing to judge on each
revision, and ``signoff/pending`` is empty. These weaknesses stay listed:

- Global routing of the base ended with 4 overflowed tracks on M6 (run r17,
  the layout that r18 signs off and the revisions edit), at the top of bank
  0's channel and beside the register files, with free tracks under each;
  detailed routing closes with 0 violations in every revision. Three changes
  aimed at that spot did not clear it (best: 1 track, run r15).
- Mutants 0, 11, 14 and 28 of the 30 drawn over all modules and control
  mutant 107 survive in every revision (86.7% and 95% caught, against 85%
  and 70%), and none of them has a test yet.
- Hits of distinct flows at one stamp bank every second cycle lose stamp
  updates while inserts or a sweep use that bank: 19.1% with inserts in the
  sign-off bench, and 708 of 6,807 over 8 epochs of 2 us with sweeps alone
  (a directed trial outside the bench). This is the single-port stamp
  macro's limit (interface datasheet, section 8).
- After each kick chain the first room inserts refill the insert pipeline:
  3.92 cycles per room insert between chains in the sign-off bench, printed
  and not asserted.
- The match of the final netlist with the RTL rests on 20,000 random cycles
  for 5 compare points (``u_scanner.deferred_events``) in each revision, of
  74,408 in the base and eco2 and 74,420 in eco1.
- The DRC deck checks 162 of the die's 806 windows in each run. In r21,
  one of eco1's 45 added instances and 29 of eco2's 78 added and 50 resized
  instances lay outside the windows that it checked. Further draws on the
  r21 layouts (``signoff run ... --only drc --seed 11`` for both revisions,
  ``--seed 12`` for eco2) found 0 judged markers; after them one of eco1's
  and 17 of eco2's edited instances lie in no window that a draw checked.
- The window model of the protocol describes the RTL before design review
  findings 25 to 27, the start model does not reach a rewind with responses
  of the rewound insert queued, and no model covers the revisions' changes.
- The Liberty models carry no derates, and the chip must derate the block's
  arcs as its own cells; the three SPEF files come from the kit's one set of
  extraction rules and hold the same values.
