..
   ----------------------------------------------------------------------------
   r10_review_fixes.rst : whole sign-off after the second design review
   ----------------------------------------------------------------------------

=============================================
r10 Whole sign-off after the review fixes
=============================================

The RTL changes for design review findings 18 to 24 (commits 88eb7cd to
7059ee9) raised the netlist from 83,680 to 86,391 cells and 23,968
registers. Commit 869bf20 was built to GDS with ``make final`` at 8 threads
and judged by a whole sign-off run with ``--record`` on the bench of commit
dac3ce6 (``-j 8``, 97 minutes) and by the own scripts.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.004146 ns (at least 0), g_bank[2].u_bank.shadow_write$_DFF_P_/QN
              to g_bank[2].u_bank.u_shadow.u_macro/we_in; 1 of 49967 endpoints miss
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, ones: host discards host_out packet
              8300e65c33ee4d28 of 5 beats
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL balkhash_fle (not signed off): 25 passed; failed: mutants, gatesim, slack

Gate-level simulation failed in the bench, not in the netlists. With the
reset synchronised at both edges, the handshake outputs are undefined for
the first two edges of a power-up, and from random and all-ones starts the
bench took a host_out beat there (and on the final netlist saw
``miss_ready`` high in cycle 1). Commit ef01652 makes the bench sample
nothing in those edges. With it the synthesis netlist passes workload from
seed 1 and from all ones, and resets, reset_timing and random_ready from
seed 2, in the simulator's build that sign-off made; the whole check was not
run again.

The hold miss is one endpoint, a write enable of a shadow macro at FF,
4.1 ps short on the macro's typical-only view; the flow's own final report
shows it at -3.9 ps. The mutant draw of the revised RTL brings three new
survivors (0, 11, 31), listed with the older ones in ``signoff/pending``.
All three items stand there.

The starting utilisation of the revised netlist is 47.1% in the outline
fixed at freeze, over the floorplan checks' band of 43% to 47%, and the own
layout check fails on it; it stands in the pending list too.

.. table:: Table 1. r09 against r10

   ==================================  =====================  =====================
   Figure                              r09 (a21373a)          r10 (869bf20)
   ==================================  =====================  =====================
   Cells synthesized / placed          83,680 / 110,938       86,391 / 114,526
   Registers                           22,989                 23,968
   Setup, func SS / TT / FF            +85.4 / +205.3 / +276  +62.0 / +203.5 / +264.7 ps
   Setup, shift SS                     +6,580.6 ps            +6,553.9 ps
   Hold, SS / TT / FF                  +33.6 / +22.3 / +3.8   +27.6 / +12.7 / -4.1 ps
   Clock slew, skew, port skew         33.5, 50.8, 16.8 ps    31.9, 28.1, 12.9 ps
   Utilisation, final                  49.5%                  50.6%
   Static drop, worst rail             1.15%                  1.15% (7.27 mV)
   DRC judged markers, router          0, 0                   0, 0
   Power at SS (workload)              104.1 mW               104.8 mW
   Coverage, lines / branches          99.6% / 98.4%          99.6% / 98.5%
   Mutants, all / control              86.7% / 90%            76.7% / 90%
   Gate-level runs                     20 of 20               0 of 24 (bench)
   ==================================  =====================  =====================

The DRC deck again ran on a sample of windows. LVS, routing, crossings, rtl
and equiv pass.
