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
than the minimum can be missed. At power-up, ``ref_rst_n`` must have been low
for 3 ``ref_clk`` cycles before ``core_rst_n`` rises. Otherwise the epoch count
starts from the reference domain's unknown state. Silicon then counts at most
a stray tick, but a four-state simulation shows the epoch and the control
outputs unknown from the first epoch end until the next core reset. The
handshake outputs are undefined for the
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

7.1 Views
---------

``make views`` writes the hand-off views of one routed revision into the
``views`` folder of its build folder, and ``BUILD`` names the revision
(``build/balkhash_fle`` for the base). The target reads only the revision's
final routed database, GDS and DEF and rebuilds nothing before them. On the
base it took 78 s with 3 threads. Table 5 lists the views.

.. table:: Table 5. Hand-off views

   =======  ==============================  ======================================
   View     Files                           Content
   =======  ==============================  ======================================
   GDS      ``balkhash_fle.gds``            the routed block merged with the
                                            standard-cell layouts. The kit has no
                                            layout for the SRAM macros, so they
                                            stay as references by name.
   LEF      ``balkhash_fle.lef``            abstract with the outline, the 728
                                            signal pins, VDD and VSS and the
                                            routing obstructions, open on M1 to
                                            M4 over the keep-out
   Liberty  ``balkhash_fle_ss.lib``,        one cell, ``balkhash_fle``, per
            ``_tt.lib``, ``_ff.lib``        corner: SS 0.63 V 100 C, TT 0.70 V
                                            25 C and FF 0.77 V 0 C
   Netlist  ``balkhash_fle.v``              the routed Verilog netlist with the
                                            scan chains stitched, without taps,
                                            fillers and decaps
   SPEF     ``balkhash_fle_ss.spef``,       parasitics of the routed block, one
            ``_tt.spef``, ``_ff.spef``      file per corner
   SDC      ``balkhash_fle_func.sdc``,      one file per mode, with propagated
            ``balkhash_fle_shift.sdc``      clocks
   =======  ==============================  ======================================

Each Liberty model is written in a session of its own that reads only its
corner's cell libraries, so that no model can take another corner's delays.
A fast model with the slow clock-to-output would hide hold failures at the
chip level. The models are written from the functional constraints without the outside
driver (``flow/constraints/views.sdc``), because a driver on the clock port
adds its delay to every arc. The sign-off modes keep the driver. Each mode
file gives the clocks a setup uncertainty of 35 ps and a hold uncertainty of
8 ps, and the 16 clock pins of the macros 35 ps and 13 ps.

The kit's extraction rules hold one model, so the three SPEF files come from
one extraction and hold the same values. M8 and M9 take the resistance that
the final report gives them, because the kit gives them none. The port
budgets of each mode file refer to one register clock pin near the mean clock
arrival at SS and FF, so they hold for this layout only. The mode files in
``flow/constraints/`` find that register again on every layout.

7.2 Timing in the models
------------------------

Every arc of a model counts from the block's clock pins, so the clock tree's
insertion delay is inside each setup, hold and clock-to-output figure. The
clock pins carry the insertion delay itself as minimum and maximum
clock-tree arcs, with no source latency, together with a minimum pulse
width and a minimum period. The chip balances its clock tree against these
arcs, because the port budgets count from the mean clock arrival at the
block's registers (the Balkhash-FLE specification, section 3). Table 6 gives
figures of the base's models at the smallest input slew and load.

.. table:: Table 6. Model figures of the base, views of run r32 (ps)

   ====================================  ===============  ===============  ===============
   Figure                                SS               TT               FF
   ====================================  ===============  ===============  ===============
   ``core_clk`` insertion, min / max     327.5 / 422.3    240.7 / 301.4    189.6 / 233.4
   ``ref_clk`` insertion, min / max      70.1 / 73.5      54.1 / 56.7      44.7 / 46.9
   ``cmd_valid`` clock-to-output, late   641.3            469.3            369.5
   ``cmd_valid`` clock-to-output, early  560.2            399.8            307.9
   ``cmd_ready`` setup                   13.5             1.4              -10.0
   ``cmd_ready`` hold                    251.7            192.0            157.8
   ``core_clk`` minimum period (est.)    1,082.2          837.9            706.7
   ``ref_clk`` minimum period (est.)     397.3            281.4            217.4
   ====================================  ===============  ===============  ===============

The setup and hold figures include the 35 ps setup and 8 ps hold
uncertainty. The 5% on-chip variation and the 10% macro derate of the
block's constraints are not in the arcs, so the chip must derate the block's
arcs as its own cells. On the layout of run r15, the late clock-to-output of
``cmd_valid`` at SS with no outside load was 650.7 ps in a timing session
without derates and 683.2 ps with them, against 651.1 ps in that model.

Every output carries a late and an early clock-to-output arc, and the early
one is the arc with ``sdf_cond``. Every input carries setup and hold against
its clock. The reset pins carry setup only, because the constraints give
them no hold requirement. ``scan_en`` and ``scan_mode`` are held at 0 in the
functional mode, so they carry their capacitance and no arc, and their
timing is given by the shift-mode SDC. The exceptions of the epoch tick
crossing end at internal registers and are left out of the models, which
changes no port arc.

7.3 Estimates from the SRAM views
---------------------------------

The SRAM macros have typical-only timing views, which serve at every corner.
No port arc passes through a macro. At SS with the views constraints, no
timed path runs from an input to a macro input or from a macro output to an
output (run r15). The port arcs therefore do not rest on the SRAM views.
The minimum periods of Table 6 cover the register paths through the macros
too, so they are estimates. The maximum clock-tree arc of ``core_clk`` ends at a macro's
clock pin, but it holds only the tree's buffers and wires.

7.4 Revisions
-------------

The two revisions of the Balkhash-FLE specification, section 12, are made
on the base's routed database, with macros, pins and the clock tree frozen.
``make signoff`` builds the views of every revision, and ``make
eco1_views_compare`` and ``eco2_views_compare`` report how a revision's
views differ from the base's. A table whose load or
slew points differ from the base's is read at the base's points by linear
interpolation; points outside the revision's range are counted and not
compared. Table 7 gives each revision's views as run r32 built them. Run
r33 rebuilt the same layouts bit for bit, with the constraints that give the
macros' clock pins both uncertainties, and its comparison gave the same
figures.

.. table:: Table 7. Views by revision

   ========  =======================  ==================================  ==========================================
   Revision  Build folder             Change against the base             Views against the base's
   ========  =======================  ==================================  ==========================================
   base      ``build/balkhash_fle``   none                                --
   eco1      ``build/eco1``           5-bit class threshold in            LEF pins equal; 48 instances added and 5
                                      ``LEARN_CTRL``                      removed in the netlist; Liberty values
                                                                          within 1.10 ps at SS, 0.69 at TT and 0.42
                                                                          at FF, the largest at ``scan_out[36]``;
                                                                          8 tables of another shape read at the
                                                                          base's points
   eco2      ``build/eco2``           pinned lanes masked in the age      LEF pins equal; 64 instances added and 64
                                      compare of ``fle_bank``             of another cell in the netlist; Liberty
                                                                          values within 0.40 ps
   ========  =======================  ==================================  ==========================================

No change adds or moves a port, so each revision's LEF pins and
Liberty pins equal the base's, and only the abstract's obstructions differ,
where the edit rerouted wires. The chip can therefore take any revision
into the same floorplan and timing budgets. The mode files refer the port
budgets to the register nearest the mean clock arrival, found anew on each
layout; in run r32 all three name ``u_coalesce.g_slot[0].record_q[120]``,
and a chip that reads a revision still takes that revision's mode files.
The views check compares each revision's views with its own netlist.

7.5 Check of the views
----------------------

``make views`` ends with ``views_check``, which fails unless all of these
hold:

- The LEF's signal pins are the netlist's ports, by name and direction, and
  the LEF has VDD and VSS.
- No LEF shape on M1 to M4 lies over the keep-out, which is taken from the
  hard placement blockage of the final DEF.
- Every port is a pin of each Liberty model with the netlist's direction,
  and every port but ``scan_en`` and ``scan_mode`` has an arc.
- The late and the early clock-to-output of ``cmd_valid`` fall strictly from
  SS to TT to FF.

``make views_check_case`` runs the check on views with ``hit_valid`` taken
out of the LEF, an M2 shape added over the keep-out, ``miss_valid`` taken out
of the TT model and the SS model given as the FF one. It passes only if each
of these fails, and it did on the base's views. The base's views of run
r32 (commit 3fd42cb) gave these lines among others, and those of run r33
(commit dd46e9a) the same:

.. code-block:: text

   PASS  lef pins                     728 signal pins, 728 ports
   PASS  lef keep-out open            0 shapes on M1 M2 M3 M4 over the keep-out
   PASS  liberty ff ports             728 pins, 728 ports
   PASS  clock-to-output late         cmd_valid rise, ps: ss 641.31  tt 469.28  ff 369.48
   PASS  clock-to-output early        cmd_valid rise, ps: ss 560.16  tt 399.75  ff 307.9
   views check: PASS, 0 failed

The check does not compare the LEF with the GDS, and no chip-level timing
run has read the models. The functional SDC was read back without error in
a session with the FF libraries only.

7.6 Equivalence of the routed netlists
--------------------------------------

The sign-off command's own check compares each revision's routed netlist
with its RTL at every output, register and macro input. In run r32 it left
some of its compare points to 20,000 random cycles of simulation instead of
a proof, 3 of 77,705 in the base, 4 of 77,717 in eco1 and 4 of 77,705 in
eco2: the next states of bits of ``u_scanner.deferred_events``,
the count of sweep buckets deferred in one cycle, which is registered and
added to the ``SCAN_DEFERRED`` counter in the next cycle. Its next state is
a 5-bit sum of 21 one-bit events (a refused lock, and per bank a deferred
clear and four lost candidates), which the command's satisfiability step,
at its limit of conflicts a point, did not decide.

The equivalence checker proves each routed netlist equal to its RTL at the
outputs and macro pins, with the registers free rather than paired one to
one, scan held off (``make equiv_final``, ``equiv_final_eco1`` and
``equiv_final_eco2``). Its verdict was ``EQUIVALENT (exit 0)`` on each
layout of run r32. A difference in ``deferred_events`` that reached a port,
through the ``SCAN_DEFERRED`` counter, would fail that proof, so those
registers are proved through the ports, not register by register.

The bench runs that drive deferrals are ``test=sweeps``, ``test=mends``
(its deferral-count part), ``test=expiry_race``, ``test=workload`` and
``test=random_ready``, which the sign-off command runs on the RTL and on the
synthesised and routed netlists. In the base's run r32 the ``SCAN_DEFERRED``
counter ended at 14,417 in ``test=sweeps``, 24,552 in ``test=mends``, 896
in ``test=expiry_race``, 381 in ``test=workload`` and 280 in
``test=random_ready``, the same on the RTL and on the routed netlist
(gate-level runs from seed 1). ``test=expiry_race`` asserts the counter
exactly: it may not rise in a sweep whose buckets all find a free lock and
delete queue place, and it must rise by one in each sweep that passes a
bucket locked by a waiting INSERT. The deferral-count part of
``test=mends`` asserts that a READ returns every deferral of six sweeps
that defer every bucket, 60 cycles after the last.

8 Floorplan
===========

The block is 302 x 251 um (1.2:1, 75,802 um2), with its origin at the
lower-left corner. Its netlist holds 94,751 cells and 25,070 registers after
synthesis (run r32), against the 50,000 cells of the first plan, for the reasons given in the specification, section 5. It uses M1
to M7 for signals. M8 and M9 carry only its power mesh, on which the supply
enters at the chip's bump points. The static IR drop inside the
block is held to 3% of 0.63 V (18.9 mV per rail) from the M9 mesh down, so
the chip's drop to that mesh must be budgeted outside it. Table 8 gives the
pin edges as the final DEF of run r32 places them, by the centres of the
outermost pins. The revisions keep every pin where the base has it. Each
pin stays on its edge and layer, but the pin placer of run r32 placed the
misses, hits, commands and host queues at other positions along their
edges than in release 1.1 (run r18: misses y 62.99-90.06, hits y
25.36-45.13, commands x 52.72-93.42, host queues x 29.77-80.94), so a chip
floorplan made for release 1.1 must take the new positions from the LEF.

.. table:: Table 8. Pin edges

   ======  ==============================================  ===============  ========
   Edge    Interfaces                                      Span (um)        Layers
   ======  ==============================================  ===============  ========
   West    hold query and answer                           y 160.72-163.02  M4
   West    misses                                          y 57.52-96.59    M4
   West    hits                                            y 43.79-45.13    M4
   North   commands to the flow table                      x 47.24-89.77    M5
   South   host queues, both directions                    x 36.20-64.04    M5
   East    clocks, resets, scan                            y 105.42-141.04  M4
   ======  ==============================================  ===============  ========

The block keeps out of a 20 x 24 um area at x 110 to 130, y 136 to 160, for
the chip's thermal and process monitor at the block's hot spot. It holds no
cells of the block and no M1 to M4 metal, and the chip may place the monitor
there and route it on M1 to M4. The position is fixed when the block's RTL is
frozen.
