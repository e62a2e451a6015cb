..
   ----------------------------------------------------------------------------
   integration.rst : what the chip must provide and set
   ----------------------------------------------------------------------------

=================================
Balkhash-FLE Integration Notes
=================================

1 Design
========

Balkhash-FLE learns new flows into the exact-match flow table of one packet
pipeline and ages idle flows out of it. It sits between the lookup pipeline on
its west edge, the flow table on its north edge and the host queues on its
south edge, and it is delivered as one flat hard block in the ASAP7 PDK. Its
ports, packets and registers are given in the Balkhash-FLE interface datasheet,
and its internal design in the Balkhash-FLE specification. This document gives
what the chip must provide, the values it must program and the views it
receives.

2 Clocks and resets
===================

Table 1 gives the clocks and resets that the chip provides. All enter on the
east edge.

.. table:: Table 1. Clocks and resets

   ==============  ===========================================================
   Pin             Requirement
   ==============  ===========================================================
   ``core_clk``    850 MHz (1.176 ns) in functional mode, 100 MHz in scan
                   shift. Setup uncertainty 35 ps and hold uncertainty 8 ps are
                   already in the block's budgets.
   ``ref_clk``     100 MHz, asynchronous to ``core_clk``. The epoch counts
                   its microseconds, so its frequency sets the accuracy of
                   ageing.
   ``core_rst_n``  Active low, asynchronous, low for at least 3 ``core_clk``
                   cycles. ``core_clk`` must run while it is low and
                   afterwards, because the block resets its flops
                   synchronously and then initialises its memories.
   ``ref_rst_n``   Active low, asynchronous, low for at least 3 ``ref_clk``
                   cycles with ``ref_clk`` running.
   ==============  ===========================================================

Either reset may be asserted alone at any time. Each is synchronised inside the
block for assertion and release, so neither edge needs timing against the
clock. The internal reset follows the pin two edges later, and a pulse shorter
than the minimum can be missed. The handshake outputs are undefined for the
first two ``core_clk`` edges of a power-up reset.

3 Lookup pipeline settings
==========================

3.1 Rules
---------

The engine cannot see inside the lookup pipeline, so two register fields must
cover its latencies. Both are in cycles of ``core_clk``.

``linger_cycles`` (register LINGER) must be at least the lookup pipeline's
cycles from its last bucket read to the miss port, plus the depth of its miss
queue, plus 2 for the engine's 2-entry skid buffer, in which a miss can wait up
to 2 cycles before it reaches the coalescing stage. A coalescing entry then
stays matchable until every miss of its flow that read the buckets before the
flow table applied the insert has reached the engine, and such a miss merges
instead of inserting the flow twice. The linger count starts in the cycle after
the entry's last lock is released and advances only in cycles with
``miss_ready`` high, so back-pressure needs no extra margin.

``hold_lead`` (register LOCK_TIMING) must be at least the hold answer latency
of 3 cycles plus the lookup pipeline's cycles from hold query to its later
bucket read, because the two buckets may be read in different cycles. The
engine counts ``hold_lead`` from the grant of a chain's last lock to the push of
its first command, which is offered north one cycle later at the earliest. A
lookup whose query was answered before a lock was taken then reads both
buckets before the flow table can change them. A held lookup must query again
and must not read a held bucket. ``hold_lead`` plus ``apply_cycles`` must be at
most 20, which the register's field limits (16 and 4) enforce.

3.2 Worked example
------------------

Take a lookup pipeline that reads the buckets 2 cycles after it presents the
hold query, presents a miss 6 cycles after the bucket read (lookup latency 6)
and can queue 4 misses in front of the miss port, with a flow table that
applies commands within 4 cycles. Table 2 gives the settings.

.. table:: Table 2. Settings for the example

   ==================  ===================================  =========  ===========
   Field               Rule                                 Minimum    Reset value
   ==================  ===================================  =========  ===========
   ``linger_cycles``   6 + 4 + 2                            12         16
   ``hold_lead``       3 + 2                                5          8
   ``apply_cycles``    the flow table's apply time          4          4
   Sum check           5 + 4 at most 20                     9          12
   ==================  ===================================  =========  ===========

The reset values cover this pipeline, so misses may flow as soon as the engine
is ready. The minimum ``hold_lead`` is still worth programming, because a lock
lives at least ``hold_lead`` + ``apply_cycles`` cycles and a lookup held on it
waits that long. The insert rate does not depend on it up to the sum of 20
(the Balkhash-FLE specification, section 11.2).

A lookup pipeline whose figures exceed the reset values must hold its misses
until software has written LINGER and LOCK_TIMING. Misses are accepted as soon
as the engine has initialised, with the reset values in force.

4 Flow table
============

The flow table must apply every accepted command within ``apply_cycles`` cycles
of its acceptance, in the order accepted. The engine relies on this order to
keep every flow in one of its two buckets during a kick chain, and on the time
limit to release its locks. ``cmd_ready`` may be low for any number of cycles.
The flow table needs no reset of its own, because the engine empties it after
every core reset (section 5).

5 Reset and flush
=================

The block's internal reset ends two ``core_clk`` edges after ``core_rst_n``
rises. The engine then clears its shadow and stamp memories and sends one
DELETE with mask 1111 for each of the 4,096 buckets, in bucket order. Misses
and hits are ignored until both are done. Hold queries are answered with hold
until the last DELETE has been applied, and a query that the reset left
without an answer must be presented again. With ``cmd_ready`` held
high the flush is complete 4,097 cycles after the internal reset ends, and the
first miss is accepted within 4,200 cycles of the reset's end. A flow table
that holds ``cmd_ready`` low lengthens this by the same number of cycles.

``host_in_ready`` rises one cycle after the internal reset ends, and the engine
offers a four-beat RESYNC packet and then a RESET_NOTICE on ``host_out`` at
once, ahead of any other packet. The host queue is not reset with the core and
must discard every ``host_out`` packet whose length does not match its type, so
that RESYNC ends a packet cut by the reset and the notice is parsed as a packet
of its own. The host must answer the notice with one NOP packet. The engine
discards ``host_in`` beats up to the first beat with ``host_in_last``, so the
NOP ends the discard when no packet was cut by the reset. A host queue whose
packet the reset cut must send the rest of that packet before the NOP that
answers the notice, because a NOP sent first ends the discard and the tail is
then parsed as new packets. Packets sent between the reset and the notice may
be lost and must be sent again, and the configuration must be written again,
because the core reset returns every register to its reset value.

A ``ref_rst_n`` reset alone stops the epoch count for its duration. The flows
and the epoch are kept.

6 Scan
======

The block has full scan. Table 3 gives the scan ports, and Table 4 the modes.

.. table:: Table 3. Scan ports

   ===================  ==========================================================
   Port                 Function
   ===================  ==========================================================
   ``scan_en``          1 shifts every chain, and enables every clock gate
   ``scan_mode``        1 gives the reset pins direct control of the resets
   ``scan_in[K-1:0]``   chain inputs, K = ``SCAN_CHAINS``
   ``scan_out[K-1:0]``  chain outputs
   ===================  ==========================================================

.. table:: Table 4. Modes

   ======  =========  ===========  ===============================================
   Mode    scan_en    scan_mode    Clocks and ports
   ======  =========  ===========  ===============================================
   func    0          0            ``core_clk`` 1.176 ns, ``ref_clk`` 10 ns
   shift   1          1            both clocks 10 ns, scan ports 3 ns each way
   ======  =========  ===========  ===============================================

K is 40. The 23,967 scan flops form 39 ``core_clk`` chains of 614 or 615
flops and one ``ref_clk`` chain of 10, so a full load takes 615 shift cycles
(6.15 us at 100 MHz). The ``ref_clk`` chain must be clocked with ``ref_clk``
during shift. In scan mode
the reset pins act at once, so the tester must hold ``core_rst_n`` and
``ref_rst_n`` high while it shifts, except to test the resets.

7 Hand-off views
================

Table 5 lists the views that the block hands over. Today ``make final``
builds the GDS, the routed DEF and netlist and the parasitics (6_final.spef) from
a clean checkout, and the SDC files are the mode files in
``flow/constraints/``. The make target that also writes the abstract LEF and
the Liberty timing models is not written yet. Timing views are to be
generated for SS (0.63 V, 100 C) and FF, one corner a session. The SRAM macros have
typical-only timing views, which the block's constraints derate by 10%, so the
macro arcs in every view are estimates.

.. table:: Table 5. Hand-off views

   ===========  =================================================================
   View         Content
   ===========  =================================================================
   GDS          the routed block merged with the standard-cell layouts. The
                kit has no layout for the SRAM macros, so they stay as
                references by name.
   LEF          abstract with the outline, the pins and the routing obstructions,
                open on M1 to M4 over the keep-out
   Liberty      timing model of the ports at SS and FF
   Netlist      the routed Verilog netlist, with scan chains stitched
   SPEF         parasitics of the routed block
   SDC          one file per mode, ``func`` and ``shift``
   ===========  =================================================================

8 Floorplan
===========

The block is 302 x 251 um (1.2:1, 75,802 um2), with its origin at the
lower-left corner. Its netlist holds 86,715 cells and 23,971 registers after
synthesis and about 117,000 cells placed with taps, the clock tree and repair
buffers (run r15), against the 50,000 cells of the first plan, for the reasons
given in the specification, section 5. It uses M1 to M7 for signals. M8 and M9 carry only its power mesh, on which the
supply enters at the chip's bump points. The static IR drop inside the block is
held to 3% of 0.63 V (18.9 mV per rail) from the M9 mesh down, so the chip's
drop to that mesh must be budgeted outside it. Table 6 gives the pin edges.

.. table:: Table 6. Pin edges

   ======  ==============================================  ===============  ========
   Edge    Interfaces                                      Span (um)        Layers
   ======  ==============================================  ===============  ========
   West    hold query and answer                           y 160.72-163.02  M4
   West    misses                                          y 67.50-128.84   M4
   West    hits                                            y 22.38-45.13    M4
   North   commands to the flow table                      x 49.16-79.21    M5
   South   host queues, both directions                    x 28.33-76.81    M5
   East    clocks, resets, scan                            y 105.52-145.55  M4
   ======  ==============================================  ===============  ========

The block keeps out of a 20 x 24 um area at x 110 to 130, y 136 to 160, for the
chip's thermal and process monitor at the block's hot spot. It holds no cells
of the block and no M1 to M4 metal, and the chip may place the monitor there
and route it on M1 to M4. The position is fixed when the block's RTL is frozen.
