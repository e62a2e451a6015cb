..
   ----------------------------------------------------------------------------
   r09_whole_signoff.rst : whole sign-off of the reworked power grid
   ----------------------------------------------------------------------------

==========================================
r09 Whole sign-off of the reworked grid
==========================================

Commit a21373a (the frozen RTL of ca1afeb with the power grid of r08) was
built from a clean clone with ``make final`` at 8 threads (297 s) and judged
by a whole sign-off run with ``--record`` (``-j 8``, 78 minutes) and the own
scripts. The clone lay outside the project's usual place, so the lock check
had nothing to compare and was not applicable in this run.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row balkhash_fle:record: remove the row
   SIGNOFF FAIL balkhash_fle (not signed off): 26 passed; failed: electrical, record

Every check that failed in r07 passes: drc with 0 judged markers on 150 of
the 750 windows, ir at 1.15% on the worse rail, and the rest as before. The
record check failed only because its pending row no longer had anything to
cover, since this run wrote ``runs/signoff.csv``.

The port-buffer failure came from scan stitching. Port buffering skips the
tied-low scan outputs, so stitching left each ``scan_out`` pin on the QN net
of its chain's last flop. In this placement the last flop of chain 1
(``g_bank[3].u_bank.shadow_read_word[210]``) also drives two functional
gates, so the pin met logic directly. Commit c8110c1 gives every scan output
that its tie drove directly a BUFx2 of its own at the pin; a trial placement
showed all 40 outputs buffered.

.. table:: Table 1. Figures of r09

   ==================================  ======================================
   Figure                              Value
   ==================================  ======================================
   Setup, func SS / TT / FF            +85.4 / +205.3 / +276.0 ps
   Setup, shift SS                     +6,580.6 ps
   Hold, SS / TT / FF (both modes)     +33.6 / +22.3 / +3.8 ps
   Clock latency, skew, port skew      391 ps, 50.8 ps, 16.8 ps (limit 58.8)
   Clock slew at registers             33.5 ps (limit 60)
   Cells synthesized / placed          83,680 / 110,938
   Utilisation, final                  49.5%
   Static drop, worst rail             1.15% (7.27 mV)
   DRC, judged markers                 0 (67,297 stock markers not judged)
   Router violations, LVS              0, clean
   Power at SS (workload)              104.1 mW, 86.4 mW of it macros
   Coverage, lines / branches          99.6% / 98.4%
   Mutants, all / control              86.7% / 90%
   Own scripts                         all pass (40 chains, 22,985 flops)
   ==================================  ======================================

The drc sample again missed the register-file column, and hold at FF stays
thin (+3.8 ps into an SRAM address pin). Both are carried to the next run.
