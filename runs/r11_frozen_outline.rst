..
   ----------------------------------------------------------------------------
   r11_frozen_outline.rst : outline, congestion and hold of the frozen netlist
   ----------------------------------------------------------------------------

=================================================
r11 to r15 Outline, congestion and hold by class
=================================================

Runs r11 to r15 took the frozen netlist from the 296 x 246 um outline to the
302 x 251 um outline of specification section 8.1 and worked the remaining
classes of r10 (global-route overflow, hold at FF) from their reports. Each
was built with ``make final`` at 8 threads, in about four minutes, and judged
at global route, on the extracted full route, and for r11 and r15 by
``signoff run --only`` of the timing and layout checks. r11 built the netlist
of commit 32ca38a; r12 to r15 built the netlist with the fixes for design
review findings 25 to 27 (86,715 cells and 23,971 registers in synthesis).

Outline
=======

The netlist of 32ca38a covers 33,220 um2 after the floorplan with its scan
flops, taps and macros, so a 1.2:1 die with 45% start is 302.4 um wide,
rounded to 302 x 251 um (75,802 um2). The floorplan check reads 45.3% of the
73,373 um2 of rows, and the own layout check 45.3% at the start and 49.0% at
the end (r15). The power-density map of the first placement in the new
outline put its densest 20 x 24 um window at x 110 to 130, y 136 to 160
(4.23 mW per 1,000 um2, die mean 1.59), so the keep-out moved there from
x 82 to 102, y 116 to 140.

Congestion
==========

Every overflow left at global route was on M6, the only free horizontal
layer above cells that block M2 and M4 (the macros, the register files and
the keep-out). Each run read ``congestion.rpt`` and a picture of the spot.

.. code-block:: text

   r11 first try  capacity:5 usage:6   (66.12, 92.34)   over the register-file column
   r12            capacity:1 usage:2   (110.01, 147.06) keep-out's west edge
                  capacity:14 usage:10 (18.24, 90.06)   top of the 240 miss pins
   r13            capacity:6 usage:7   (192.09, 74.10)  bank 0 shadow macro, pin edge
   r15            capacity:6 usage:7   (190.95, 70.68)  bank 0 shadow macro, pin edge

.. table:: Table 1. Global-route overflow by change

   ====  ======================================  ========  ============================
   Run   Change                                  Overflow  Where
   ====  ======================================  ========  ============================
   r10   296 x 246 um (869bf20)                  4         not kept
   r11   302 x 251 um, first try                 1         over the register files
   r11   register files 4.32 um apart            0         --
   r12   netlist with findings 25 to 27          2         keep-out edge, miss pins
   r13   soft ring round the keep-out            2         bank 0 channel mouth
   r14   channels 23.03 um (east 146 um)         6         west edge of the macro row
   r15   east 140 um again, supply via stacks    1         bank 0 channel mouth
         of four rows instead of seven
   ====  ======================================  ========  ============================

The register files block M2 and M4 over the column's whole height, and three
4.32 um passages cleared that spot. The keep-out's edge cleared with the soft
ring, and the spot at the top of the miss pins moved away with the new
placement. r13 also asked the floorplan's pin placement for four tracks
between pins, but the flow places the pins again after global placement with
its own spacing, so the final pins did not move and the option was removed
(the databases from ``3_2_place_iop`` on are the same without it). Wider bank
channels (r14) moved the overflow to the west edge of the macro row and
raised it to six tracks, so the 140 um of the plan stays. Four via rows give
M6 8,056 more derated tracks (1,371,717 to 1,379,773) and left one track.
The last spot, at the top of bank 0's channel beside the shadow macro's pins,
is where the bank controller and the macro's hold buffers fill the channel.
Three well-founded changes (r13, r14, r15) did not clear it, so it stays
open at one track. Detailed routing of r15 ends with 0 violations.

Hold at FF
==========

r10 missed hold by 4.1 ps at bank 2's shadow macro write enable. Its commit
869bf20 was built again at 8 threads, which repeats the layout exactly
(-3.96 ps in the flow, as in r10), and the path was read at each stage.

.. code-block:: text

                        launch clock  wire to we_in  slack
   placement estimate   219.11 ps     43.57 ps       +23.25 ps
   global-route est.    226.99 ps     49.29 ps       +25.80 ps
   extracted route      194.16 ps     16.82 ps        -3.96 ps

The estimates put 44 to 49 ps on the last wire into the macro pin, and the
extraction 17 ps, so the path looked 26 ps safe when both repairs ran with
their 15 ps margin, and nothing repaired it on the extracted route. The
macro's typical-only view does not enter here, because the early derate acts
on its delays and the hold requirement is 50 ps at every corner. The fix is
a repair stage on the extracted full route (``5_2_route_repair``, saved after
the full route as ``5_2_route_full.odb``), which repairs hold and setup at
both corners and routes the touched nets again. The constraints add a 5 ps
hold margin at the macros' clock pins (specification section 10). In r15
the same endpoint has +28.7 ps at global route and +29.3 ps extracted.

.. table:: Table 2. Hold at FF, worst endpoint

   ====  ================================  ===============  ==============
   Run   Worst hold path                   Flow, extracted  Sign-off
   ====  ================================  ===============  ==============
   r10   shadow_write to bank 2 we_in      -3.96 ps         -4.15 ps
   r11   hit_flow[0] to hit_flow_q[0]      +11.08 ps        +11.88 ps
   r15   bank 2 shadow addr_in[7]          +12.92 ps        --
   r17   record_data to context_record *   +12.75 ps        +10.95 ps (r18)
   ====  ================================  ===============  ==============

The path marked * is sign-off's worst; the flow's figure is its worst
endpoint, which may be another.

Setup
=====

Setup at SS stayed positive in both modes with the same OCV and
uncertainty. The flow's worst setup endpoint on the extracted route moved
with each placement.

.. table:: Table 3. Setup at SS, flow extraction

   ====  ===========  ======  ==========================================
   Run   WNS          TNS     Worst endpoint
   ====  ===========  ======  ==========================================
   r10   +62.0 ps     0       sign-off figure
   r11   +64.7 ps     0       u_cmd_out.chain_count[3]
   r12   +50.7 ps     0       u_coalesce.fifo_count_q[6]
   r13   +104.3 ps    0       u_inflight.lock_counting[3]
   r14   +37.7 ps     0       u_cmd_out.chain_count[3]
   r15   +30.8 ps     0       u_coalesce.fifo_count_q[6]
   ====  ===========  ======  ==========================================

Sign-off of r11 (``--only slack,electrical,clocks``) gave setup +68.6 ps and
hold +11.9 ps over both modes and three corners, 13 of 13 electrical and
16 of 16 clock items.
