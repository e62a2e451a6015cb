..
   ----------------------------------------------------------------------------
   release_notes.rst : release 1.0 of the engine
   ----------------------------------------------------------------------------

====================================
Balkhash-FLE Release 1.0 Notes
====================================

1 Release
=========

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

2 Revisions
===========

The base is the design frozen at commit ca1afeb with the fixes of design
review findings 18 to 27. Each revision is an RTL patch and a testbench patch
in ``eco/`` and a layout script that edits a copy of the base's routed
database; macros, pins, pin order, the outline and the clock tree stay as
they are, which the sign-off command's frozen check compares against the
base's final DEF. The interface datasheet, section 9, gives what each
revision changes at the ports and registers; there is no change at the
ports. Table 1 gives the revisions.

.. table:: Table 1. Revisions of release 1.0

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

3 Sign-off verdicts
===================

Table 2 gives the verdict of each revision's sign-off run and of the
project's own scripts in run r21.

.. table:: Table 2. Verdicts of run r21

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

4 Figures
=========

Table 3 gives the main figures of each revision against the limits of the
specification.

.. table:: Table 3. Targets and measured results of release 1.0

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

5 Views
=======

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

6 Listed misses and open items
==============================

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
