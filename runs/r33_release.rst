..
   ----------------------------------------------------------------------------
   r33_release.rst : sign-off of the constraints with both uncertainties
   ----------------------------------------------------------------------------

====================================================================
Run r33: Sign-off with Both Uncertainties at the Macros, Release 1.4
====================================================================

1 Cause
=======

The functional and shift constraints gave the 16 clock pins of the 12
macros (one on each shadow and stamp macro, ``rclk`` and ``wclk`` on each
register file) a clock uncertainty for hold alone, 13 ps, and none for
setup. Each pin that carries an uncertainty is to give it for both checks,
and the sign-off command's checks do not look at this.

2 Changes
=========

.. table:: Table 1. Changes

   ========  ===============================================================
   Commit    Change
   ========  ===============================================================
   b9323f9   ``flow/constraints/common.sdc``: the macros' clock pins take
             the clocks' setup uncertainty of 35 ps beside their hold
             uncertainty of 13 ps, in every mode (func, shift, the layout's
             mode and the views' mode); specification, section 10, says so
   d5e92f1   ``flow/scripts/flow_checks.tcl``: the flow checks write each
             mode's constraints back and fail a clock or pin whose
             uncertainty lacks the setup or the hold value, or lies below
             35 ps setup or 8 ps hold; ``tests/cases/uncertainty_bad.sdc``
             takes the pins' setup value away again
   dd46e9a   the flow checks' make targets pass the least uncertainties and
             run both bad cases
   ========  ===============================================================

On the global placement of the base, the new check passes ``func.sdc`` and
``shift.sdc`` (0 faults on 18 clocks and pins each), fails the constraints of
commit 6ecdd22 read as a functional mode (16 faults, each a macro clock pin
with no setup uncertainty), and fails ``uncertainty_bad.sdc`` in the same
way, while ``flow_checks_bad.sdc`` passes it and fails only its own
constraints check.

The layout's timer already took the clocks' 35 ps setup uncertainty at
those pins: in the layout tool, a setup report to a stamp macro's address
pin on the base's global placement gave ``-35.00 clock uncertainty`` and the
same slack (970.87 ps) under the constraints before and after the change,
and 13.00 ps for hold under both. The layouts built from the new
constraints in the working checkout at 8 threads (``make final``,
``make eco1_layout``, ``make eco2_layout``) are bit for bit those of run
r32: DEF MD5 ba77134d (base), 9d464d7e (eco1) and f0d895fc (eco2).

The sign-off command's timer did not take it. On eco1's routed database and
SS parasitics of this run, a timing session in that timer, set up as the
command sets up its own, reported the setup check from register file 0's
read data (``rdata_out[43]``) to register file 2's write enable
(``u_coalesce.u_key_store.g_slice[2].u_rf.u_macro/wen_in``) as follows:

.. table:: Table 2. One path into a macro in the sign-off command's timer

   ===================================  ====================  ==========
   Constraints                          Clock uncertainty     Slack
   ===================================  ====================  ==========
   commit 6ecdd22 (release 1.3)         none in the report    +138.91 ps
   commit dd46e9a (this run)            -35.00 ps             +103.91 ps
   ===================================  ====================  ==========

So the sign-off figures of run r32 and earlier for setup into the macros
lack the 35 ps. The message of commit b9323f9 says that the sign-off
command's timer already took them; that rested on the layout tool's report
alone and is wrong, as this table shows.

3 Layouts and sign-off
======================

Commit dd46e9a was cloned afresh beside the lock into a new folder, with an
empty build folder under ``/var/cache`` and an empty ``HOME``, and built and
judged by one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

It took 143 minutes and ended with exit status 0. The final DEFs (MD5
ba77134d base, 9d464d7e eco1, f0d895fc eco2) are bit for bit those of run
r32 and of the working checkout, and the synthesized netlist equals the
working checkout's. The base's flow reported 94,763 cells and 25,070
registers after synthesis and +94.4 ps setup and +10.2 ps hold after
routing, as in run r32.

.. code-block:: text

   SIGNOFF OPEN balkhash_fle-eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle-eco2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN balkhash_fle (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   note: not a full proof: 3 of 77705 compare points rest on 20000 random cycles (u_scanner.deferred_events[1], u_scanner.deferred_events[2], u_scanner.deferred_events[3])

The survivors are 0, 1, 3, 11, 14 and 31 in each revision, as in run r32.
The ``rtl`` check leaves 3 compare points to random cycles in the base (of
77,705) and 4 in eco1 (of 77,717) and eco2 (of 77,705).

.. table:: Table 3. Figures of run r33 against run r32

   ============================  ====================  ====================  ====================  ====================
   Figure                        base r32              base r33              eco1 r33              eco2 r33
   ============================  ====================  ====================  ====================  ====================
   Setup func SS / TT / FF (ps)  +108.2/+224.2/+279.0  +103.9/+224.2/+279.0  +103.9/+223.6/+279.8  +103.9/+224.0/+279.3
   Setup shift SS (ps)           +6,561.0              +6,464.7              +6,466.9              +6,464.3
   Hold SS / TT / FF (ps)        +20.5/+18.1/+9.2      +20.5/+18.1/+9.2      +20.5/+18.1/+9.3      +20.5/+18.1/+9.2
   Clock slew / port skew (ps)   33.9 / 17.0           33.9 / 17.0           34.3 / 17.0           33.9 / 17.0
   Synthesized cells             94,751                94,751                94,365                94,874
   IR drop VDD / VSS             1.01 / 0.89%          1.01 / 0.89%          1.01 / 0.89%          1.01 / 0.89%
   DRC judged / stock markers    0 / 69,422            0 / 69,422            0 / 69,496            0 / 69,435
   Power (mW)                    106.1                 106.1                 106.1                 106.0
   Coverage lines / branches     99.8 / 98.6%          99.8 / 98.6%          99.8 / 98.6%          99.8 / 98.6%
   Mutants all / control         80 / 100%             80 / 100%             80 / 100%             80 / 100%
   ============================  ====================  ====================  ====================  ====================

In every revision the worst functional setup path at SS runs from register
file 0's read data to register file 2's write enable (+103.9 ps), the path
of Table 2; in run r32 it was a path from ``cmd_ready`` to the command
output's clock gate, now +108.2 ps in the base. In ``runs/signoff.csv``
only ``setup_slack_ns`` changed (commit 9ea5fca).

Setup in the shift mode at SS fell by 91 to 97 ps against run r32, on
paths to ``scan_out`` pins (eco1: ``u_miss_in.sw_record_q[13]`` to
``scan_out[36]``, +6,466.9 ps). The same timing session as in Table 2 gave
+6,466.95 ps in the shift mode under the constraints of commit 6ecdd22 and
of commit dd46e9a alike, so this change does not come from the
constraints. Its cause was not found; the layouts and the synthesized
netlist are those of run r32.

Own scripts after each run: scan shift 40 chains (25,066 flops in the base
and eco2, 25,070 in eco1), reset 0 of 5,152 samples unknown, layout checks
8 of 8 (start utilisation 46.7%, SLVT 2.9%), views check PASS with the
clock-to-output lines of run r32. Edit reports: eco1 48 added, 5 removed,
0 moved, 23 rewired, 4 flops chained; eco2 64 added, 43 moved, 64 resized;
both within the limits, with the layout session's setup and hold equal to
the base's (+93.85 / +10.18 ps). Views against the base's: LEF pins equal
in both; eco1's Liberty values within 1.10 ps at SS (``scan_out[36]``),
0.69 at TT and 0.42 at FF; eco2's within 0.40 ps, as in run r32. The DRC
windows of the sign-off draw held 44 of eco1's 48 and 86 of eco2's 128
added and resized instances, as in run r32; no further draw was made, since
the layouts are those on which the draws of run r32 ran. Each mode file of
the views gives the 16 macro clock pins a setup uncertainty of 35 ps and a
hold uncertainty of 13 ps.

4 Continuous integration
========================

A clean clone of commit 0a61cca (the documents of release 1.4 on the content
of run r33), run with an empty ``HOME`` by ``bash .ci/run``, ended ``10
passed, 0 failed`` in 15 minutes 11 seconds. Its flow checks passed the
uncertainty check in func and shift (0 faults on 18 clocks and pins each),
and its bad case failed ``uncertainty_bad.sdc`` with 16 faults.
