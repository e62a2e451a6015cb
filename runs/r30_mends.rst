..
   ----------------------------------------------------------------------------
   r30_mends.rst : layouts of the RTL with the six port mends (runs r27 to r30)
   ----------------------------------------------------------------------------

=====================================================
Runs r27 to r30: Layouts of the RTL with the Six Mends
=====================================================

1 Cause
=======

Release 1.1 was exercised at its ports against the interface datasheet and
the specification, and six faults were shown with legal inputs. Each mend
came with a testbench run that fails on the released RTL and passes after
it:

.. table:: Table 1. Faults and their runs

   ===  =====================================================  =========================
   No.  Fault                                                  Run
   ===  =====================================================  =========================
   1    a software INSERT revives an entry that fails or ends  ``test=sw_fail_race``
        its linger in its key check's compare cycle, and the   (probe), ``test=sw_merge``
        flow is inserted twice (design review, finding 29)
   2    a hit to a flow that a kick chain moves is lost        ``test=chain_hits``,
        (design review, finding 30)                            ``test=kicks``
   3    a software INSERT that meets a full coalescing window  ``test=sw_window_full``
        is dropped
   4    an INSERT_FAIL held at a stalled ``host_out`` holds    ``test=fail_queue``
        every later insert, and INSERT_FAILED counts late
   5    SCAN_DEFERRED counts late and loses counts             ``test=deferred_count``
   6    a bucket deferred for want of a scanner lock keeps     ``test=deferred_stamps``
        its stamps, and the age of its idle flows wraps
   ===  =====================================================  =========================

The RTL was frozen and laid out, so the mends go into one new layout of the
base from the frozen outline, floorplan and flow settings, with the
revisions eco1 and eco2 edited on its routed database as before. Revision
eco3, which carried mend 1 as a layout edit, is no longer built; its files
stay in ``eco/eco3`` and ``flow/scripts/eco3*.tcl`` and run at commit
2fe8bee.

2 Runs r27 to r29: four mends
=============================

Run r27 built commit e4b6781 (mends 1, 3, 5 and 6, the sweep read then a
read-modify-write of every expired lane) from a fresh checkout with
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``. The base had 90,095
synthesized cells (24,058 registers) and 45.7% starting utilisation; the
flow closed at +61.9 ps setup, with 7 overflowed global-route tracks (M6 6,
M2 1) and 0 detailed-route violations.

- eco2: ``SIGNOFF FAIL`` on the mutants alone (28 checks passed): 24 of 30
  caught, control 18 of 20. Setup SS / TT / FF +68.3 / +229.9 / +288.7 ps,
  shift +6,536.1 ps, hold +32.9 / +23.7 / +12.8 ps, clock slew 33.4 ps,
  port skew 14.5 ps, 69 instances added, 31 moved, 59 resized, IR drop
  1.01%, DRC 0, coverage 99.5 / 98.4%, 24,058 registers proved equal to the
  RTL. Its own checks, edit report, DRC windows and views passed.
- eco1: its edit failed the electrical check (slew 0.427 ns at a reset
  net that it added gates to) and the run was stopped. The edit script was
  mended to take the reset from a buffered branch (commit 4062230); run r28
  then failed equivalence on 13 ``csr_read_data`` registers, because the
  class mask bits reach some of their users through repair buffers and
  inverters, which the script now follows (commit 0f7dc56; the equivalence
  checker proved that edit on r27's base in 77 s). Run r29, which judged
  it, was ended by the kernel for want of memory beside the base's sign-off,
  so eco1 was not judged at that commit.
- base: its sign-off was started again alone and was cut off with the
  session.

Mends 2 and 4 each passed the testbench alone. Together with the
read-modify-write sweep read they took the kicks run to 4.01 cycles per room
insert between chains (bound 4.00) and dropped one hit in the workload run,
because 29% of a bank's stamp writes were rewrites of lanes one or two
epochs past the boundary. The sweep read became a plain read again, and a
row with an expired lane aged 128 or more, half way to the wrap, goes into
a 4-entry rewrite queue (commit ca59dd1). With it every run of ``make test``
passes with all six mends.

3 Run r30: layout of the six mends
==================================

Commit fb518f0 holds the RTL with the six mends; the later commits change
the eco2 patch (64864f2: the age compare gives the age for the rewrite
queue, and the pinned bit is added to it as before), the bench and the
sign-off bench's run list (0ad5d05, 9c1dc77), none of which the base's
layout reads. ``make final`` at 8 threads built the base in 12 minutes,
``make eco1_layout`` and ``make eco2_layout`` its two revisions:

.. table:: Table 2. Layouts of run r30

   ===========================  ==================  ==================  ==================
   Figure                       base                eco1                eco2
   ===========================  ==================  ==================  ==================
   Synthesized cells (regs)     93,885 (25,022)     --                  --
   Flow setup / hold, SS (ps)   +59.6 / +11.9       --                  --
   Global route overflow        2 tracks            --                  --
   Detailed route violations    0                   --                  --
   Instances added              --                  46                  64
   Removed / moved / resized    --                  5 / 0 / 0           0 / 42 / 64
   Rewired                      --                  23                  64
   MD5 of the final DEF         f8a567ab            59620e45            9c0b1435
   ===========================  ==================  ==================  ==================

The flow's figures are those of its own timing on the extracted route after
its repair stage (``6_corners.rpt``); the worst setup path ends at the clock
gate of ``u_cmd_out``'s output register.

4 Sign-off of the base
======================

``make signoff_base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
9c1dc77, in about 76 minutes:

.. code-block:: text

   SIGNOFF OPEN balkhash_fle (not signed off): 27 passed; open: mutants
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   note: survivor 95 (control): rtl/fle_inflight.sv:196: 'lock_holder[i] == lock_abort_owner' stuck at 1
   setup_slack_ns=0.060454 hold_slack_ns=0.011696 power_mw=106.08
   scan_shift: 40 chains, 25018 flops, 1292 edges, 0 failures
   reset_x: 5152 samples of 6 outputs, 0 unknown
   layout checks: 8 passed, 0 failed (start utilisation 46.5%, SLVT 3.1%)

Survivors of the whole draw: 0, 1 (``lane_at_boundary`` stuck at 0), 3
(``entry_active_q`` in the freeing term), 11, 14 and 30. The ``test=mends``
run did not catch 1 or 3. eco1 and eco2 were laid out and not judged.

