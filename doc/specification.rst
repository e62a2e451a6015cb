..
   ----------------------------------------------------------------------------
   specification.rst : design, floorplan, clocking and budgets
   ----------------------------------------------------------------------------

==========================
Balkhash-FLE Specification
==========================

1 Design
========

Balkhash-FLE learns new flows into a 16,384-flow exact-match flow table and
ages idle flows out of it. One engine serves one packet pipeline of the
SmartNIC. The lookup pipeline on the west edge sends table misses, hits and
hold queries. Misses and software inserts are coalesced, so that the many
packets of one new flow lead to one insert. A two-table cuckoo inserter places
each new flow with the help of a shadow of the flow table's buckets and sends
insert, move and delete commands to the flow table on the north edge. Hits,
inserts and moves write 8-bit epoch stamps, and a scanner sweeps the stamps
together with the shadow to delete idle flows. Software commands,
configuration, reports and register reads travel as 64-bit packets to and from
the host queues on the south edge.

The flow table has two tables of 2,048 buckets with four slots each. For every
slot the engine keeps a valid bit, a pinned bit and the 14-bit signature (the
bucket shadow) and an 8-bit stamp. The shadow must equal the flow table once
every accepted command has been applied, and the rules of section 6.7 keep it
so while lookups continue.

The block is one flat level in the ASAP7 PDK with about 50,000 standard cells
and 12 SRAM macros, timed at 850 MHz at SS, 0.63 V, 100 C. It is not split into
a hierarchy because no unit is large enough to repay its own views, budgets and
share of the IR-drop limit, and because both late changes (section 12) touch
the two most central units.

2 Names
=======

The names in Table 1 are used by the limits, the constraints and every script,
and cannot change.

.. table:: Table 1. Names

   ================================  ===========================================
   Item                              Name
   ================================  ===========================================
   Level, top module, sign-off       ``balkhash_fle``
   configuration
   Core clock (port and SDC clock)   ``core_clk``, 1.176 ns in func, 10 ns in
                                     shift
   Reference clock                   ``ref_clk``, 10 ns, asynchronous to
                                     ``core_clk``
   Resets                            ``core_rst_n``, ``ref_rst_n``, active low
   Modes                             ``func``, ``shift``
   Port prefixes                     ``miss_``, ``hit_``, ``hold_q_``,
                                     ``hold_a_``, ``cmd_``, ``host_in_``,
                                     ``host_out_``, ``scan_``
   Window parameter                  ``WINDOW``, coalescing entries, 32 to 64,
                                     48 planned
   Scan parameter                    ``SCAN_CHAINS``, the number K of chains
   Revisions                         ``base``, ``eco1``, ``eco2``, variants of
                                     the one configuration
   ================================  ===========================================

3 Ports
=======

The ports, the record, command and packet formats and the registers are given
in the Balkhash-FLE interface datasheet, sections 2 to 6. Table 2 summarises
the interfaces by edge with their budgets in func. A budget counts from the
mean clock arrival at the registers, every minimum delay is 0 ns, and the
outside of every port is a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. table:: Table 2. Interfaces and budgets

   ===============  =====  ======  ===========================  ==================
   Interface        Edge   Pins    Input delay                  Output delay
   ===============  =====  ======  ===========================  ==================
   Misses           west   242     530 ps                       590 ps
   Hits             west   15      470 ps                       none
   Hold query       west   23      470 ps                       none
   Hold answer      west   2       none                         590 ps
   Commands         north  226     590 ps (``cmd_ready``)       590 ps
   Host to engine   south  67      650 ps                       650 ps
   Engine to host   south  67      650 ps (``host_out_ready``)  650 ps
   Clocks, resets   east   4       resets asynchronous          none
   Scan             east   2 + 2K  30% of 10 ns in shift        30% of 10 ns
   ===============  =====  ======  ===========================  ==================

The ready signals, whose budgets the requirements leave open, take the budget
of their own interface. Every functional input is captured by a flop with
nothing but wire between pin and D, and every output leaves from a flop, with
two exceptions. A ready input (``cmd_ready``, ``host_out_ready``) drives the
load enable of its output register, because only the ready of the current cycle
can tell whether the word at the port has transferred. Each handshake output
(``miss_ready``, ``host_in_ready``, ``cmd_valid``, ``host_out_valid``,
``hold_a_valid``) is its flop ANDed with the raw reset pin, so that no port
transfers at an edge at which ``core_rst_n`` is low.

Every input bit is read by the function. The table-1 bucket of a flow is
computed as ``b1 = b0 ^ fold11(signature)`` in both the lookup pipeline and the
engine, so the other bucket of an evicted flow follows from the shadow alone.

4 Memories
==========

4.1 Macros
----------

Table 3 gives the macros. Each sits behind a wrapper, and no other module
instantiates a macro. The timing views of all three are typical only (218 ps
clock to output, 50 ps setup, 50 ps hold), and the constraints derate them by
10%. Every figure in this document that rests on these views is marked as an
estimate.

.. table:: Table 3. Macros

   =============  =====================  =====  ==========  ===========  ==============  ===================
   Store          Macro                  Count  Words       Ports        Size (um)       Wrapper
   =============  =====================  =====  ==========  ===========  ==============  ===================
   Key store      ``fakeregfile_64x64``  4      64 x 64     1 read,      8.36 x 28       ``fle_rf_key``
                                                            1 write
   Bucket shadow  ``fakeram7_256x256``   4      256 x 256   1 (single)   33.25 x 84      ``fle_sram_shadow``
   Stamps         ``fakeram_256x128``    4      256 x 128   1 (single)   16.72 x 84      ``fle_sram_stamp``
   =============  =====================  =====  ==========  ===========  ==============  ===================

4.2 Word layouts
----------------

The shadow and the stamps are split into four banks. A bucket of table t lives
in bank {t, bucket[10]}, in row bucket[9:2], and its slot s in lane
{bucket[1:0], s}. Table 4 gives the word layouts.

.. table:: Table 4. Word layouts

   ==========  ==========================  ============================================
   Store       Word                        Layout
   ==========  ==========================  ============================================
   Key store   entry e, 256 bits, 64 in    {pinned, 15 zero bits, record[239:0]}
               each macro
   Shadow      row r of bank i, 256 bits   lane L at [16L+15:16L], slot word
                                           {valid, pinned, signature[13:0]}
   Stamps      row r of bank i, 128 bits   lane L at [8L+7:8L], 8-bit epoch
   ==========  ==========================  ============================================

A bucket is the 64-bit slice of lanes 4 x sub to 4 x sub + 3 of its shadow row,
with sub = bucket[1:0], and its stamps are the matching 32-bit slice of the
stamp row. Stamp row r of bank i covers exactly the 16 slots of shadow row r of
bank i. One bank controller therefore owns both macros of its bank, and the
scanner reads a shadow row and its stamp row in the same access.

4.3 Read-modify-write
---------------------

The single-port macros have no write mask, and the register file's mask is held
open in its wrapper because the key store only writes whole entries. Every
change to one slot or one stamp is therefore a read-modify-write of a whole
row, done by the bank controller that owns the row, and no other unit writes a
shadow or stamp macro. The read and the write are separate accesses of a
single-port macro, so each update costs two accesses. This sets the stamp bank
load of section 11.5. A read of a row whose write is still in the controller's
pipeline is served from its write register, so that every response reflects
every write granted before it.

The key store is written once per allocation, in M2, and read by the inserter
and by key checks through its separate read port.

4.4 Simulation models
---------------------

The macro models return the old word when a row is read and written on the same
edge, and their read data is valid only in the cycle after a read with the
enable high (X otherwise). The kit's behavioural model of ``fakeregfile_64x64``
has the ports of a single-port RAM, not the separate read and write clocks,
enables, addresses and bit mask of the macro's abstract and timing view. The
project therefore simulates with its own model of that macro, which has the
macro's pins, and the sign-off configuration names it.

5 Units
=======

Table 5 lists the units, one module per file. The coalescing queue was written
first, because its single-cycle loop sets the clock.

.. table:: Table 5. Units

   ===========================  ==================================================
   Module                       Function
   ===========================  ==================================================
   ``fle_miss_in``              miss port flops, 2-entry skid buffer, choice of
                                the item that enters M1
   ``fle_coalesce``             ``WINDOW`` entries of tag and state in flops,
                                merge, allocate or drop, allocation order, key
                                checks with a 4-entry key cache, entry life
   ``fle_key_store``            the four register files inside ``fle_coalesce``,
                                inserter first on the read port
   ``fle_inserter``             two-table cuckoo insert, kick chains of up to
                                ``kick_limit`` moves, chain commands
   ``fle_inflight``             16 owner-tagged bucket locks (12 for the inserter,
                                4 for the scanner), hold answers
   ``fle_bank`` (4)             separate arbiters for shadow and stamp macro of
                                one bank, read-modify-write pipelines, hit
                                filter and hit queue, 16-lane age compare, clear after
                                reset
   ``fle_scanner``              sweep start and progress, locked clears, deletes
                                and reports
   ``fle_cmd_out``              command queue and north port, whole chains,
                                flush after reset
   ``fle_host_if``              host packet parser, report builder, discard
                                after a core reset
   ``fle_csr``                  configuration fields and statistics counters
   ``fle_epoch``                epoch count in ``core_clk``
   ``fle_ref_tick``             microsecond tick in ``ref_clk``
   wrappers                     ``fle_rf_key``, ``fle_sram_shadow``,
                                ``fle_sram_stamp``, ``fle_icg``, ``fle_sync``,
                                ``fle_reset_sync``
   ===========================  ==================================================

The plan estimated 50,000 cells. The first synthesis of the whole design at
the slow corner (commit 4231f0b) gave 67,718 cells with ``WINDOW`` at 48 and
64,601 cells with ``WINDOW`` at 32, of which 20,596 are registers. ``WINDOW``
is therefore set to 32, the value in the accepted range of 32 to 64 that
comes nearest the plan. Table 6 compares the plan with the registers of each
unit in that netlist, where register names keep their unit.

.. table:: Table 6. Cells planned and registers synthesised by unit

   ==========================================  ===========  ==============
   Units                                       Planned      Registers
                                               cells        (WINDOW 32)
   ==========================================  ===========  ==============
   Coalescing queue, miss port and key checks  10,000       5,937
   Inserter and in-flight table                8,000        3,174
   Bank controllers (4)                        16,000       5,678
   Scanner                                     2,000        495
   Command queue                               5,000        4,011
   Host interface and registers                7,000        1,237
   Time base, synchronisers and hit port       2,000        64
   Total                                       50,000       20,596
   ==========================================  ===========  ==============

The design stays about 29% above the plan because several queues hold whole
records, which the function needs: the key-check queue keeps 8 re-queueable
misses of 296 bits, the command queue 16 commands of 231 bits, the inserter 6
insert contexts of 247 bits, and each bank 768 bits of macro data registers.
Nothing was padded or cut to approach the plan.

6 Pipelines
===========

The stages below are named steps. M1 is exactly one cycle, and the other stages
may take several.

6.1 Misses
----------

Table 7 gives the miss pipeline.

.. table:: Table 7. Miss pipeline

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   M0     ``miss_valid`` and ``miss_data`` are captured by the port flops and
          qualified by the registered ``miss_ready`` of that edge. The miss
          joins the 2-entry skid buffer.
   M1     The oldest item is offered. Its tag is compared with every entry that
          is not free and not in the item's exclusion mask. A match merges into
          the lowest matching entry, no match allocates the lowest free entry
          and appends it to the allocation order, and no free entry drops the
          miss. Tag, state and the free vector are written at the end of the
          cycle.
   M2     An allocation writes {pinned, 0, record} to the key store. A merge
          queues a key check in the 8-entry check queue.
   =====  =====================================================================

The next item enters M1 one cycle later and sees the result of the previous
one. This merge-or-allocate loop, from the tag flops through the comparators of
every entry to the tag, state and free flops, is the path that sets the clock
(section 10). Misses are never back-pressured by a full window, so one miss is
accepted every cycle.

A key check compares the miss's key with the full key of its entry. It first
looks in a 4-entry cache of (entry, key) pairs read before, and reads the key
store only on a cache miss, in a cycle that the inserter leaves free. A cache
line is invalidated when its entry is allocated again. An equal key ends the
check. A different key re-queues the miss with the failed entry added to its
``WINDOW``-bit exclusion mask, so that it cannot merge into that entry again.
Several entries may therefore hold one tag. An entry is not freed while a check
against it is pending.

The outcomes and drops seen at the port are given in the Balkhash-FLE interface
datasheet, section 3.1. A class drop is decided in M1, and a merge that finds
the check queue full is dropped in M2. A software insert that takes M1 over a
waiting miss leaves that miss in the skid buffer, which is why ``miss_ready``
can fall for a cycle.

6.2 Entry life
--------------

Table 8 gives the states of a coalescing entry. An entry that is not free
matches misses in every state, which is the purpose of the linger state.

.. table:: Table 8. Entry states

   ===========  ==============================================================
   State        Left when
   ===========  ==============================================================
   FREE         a miss allocates it (to WAITING)
   WAITING      the inserter pops it as the oldest waiting entry (to
                INSERTING)
   INSERTING    the chain fails (to FREE at once) or every lock of its owner
                is released (to LINGER)
   LINGER       ``linger_cycles`` cycles with ``miss_ready`` high have passed
                and no check against it is pending (to FREE)
   ===========  ==============================================================

An entry lingers so that a miss of the same flow already inside the lookup
pipeline merges instead of inserting the flow twice. The value of
``linger_cycles`` that covers a given lookup pipeline is derived in the
Balkhash-FLE integration notes, section 3.

6.3 Inserts
-----------

Table 9 gives the insert pipeline for a bucket with room.

.. table:: Table 9. Insert pipeline

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   I0     Pop the oldest waiting entry and read its record from the key store,
          with priority on the read port. The record returns within 4 cycles.
   I1     Lock {0, b0} and {1, b1} with owner {0, entry}. The insert starts
          only when 2 + ``kick_limit`` inserter locks are free. A refused lock
          is retried later without holding the other.
   I2     Read both buckets with their stamps. They lie in different banks,
          one per table.
   I3     The responses return 3 cycles after each read is granted. Choose a
          free slot, ``b0`` first, write {1, pinned, signature} and the current
          epoch in one read-modify-write of both macros, and queue one INSERT.
   =====  =====================================================================

When both buckets are full the inserter builds a kick chain. It picks a random
unpinned slot whose victim's other bucket (``bucket ^ fold11(victim
signature)``, in the other table) is not already in the chain and whose slot is
not already planned. It locks that bucket under the same owner, reads it
through the chain's own planned changes and repeats, up to ``kick_limit``
moves. A moved flow keeps its stamp and the new flow gets the current epoch,
each written in the same read-modify-write as its valid bit. With no such
victim, a refused lock or ``kick_limit`` reached, the chain fails. It releases
its locks, writes nothing, sends no command and reports the record to the host
(INSERT_FAIL), and the entry is freed.

A successful chain writes the shadow and stamps and then pushes its commands in
consecutive cycles, the move into the free slot first and the new flow's INSERT
last, so that every flow is always in one of its buckets. The first command is
pushed no earlier than ``hold_lead`` cycles after the last lock of the chain
was granted.

6.4 Sweep
---------

A sweep starts at an epoch advance when sweep enable is set, the engine is
initialised and no sweep is running. It reads rows 0 to 255 of the four banks
in parallel, one row counter per bank, without locks. The bank compares the 16
lanes of each row and returns a lane as expired when it is valid and the
current epoch minus its stamp, modulo 256, is at least ``idle_timeout``. The
scanner read is granted at least once every 6 cycles in each bank, because the
bank forces it over hits and inserter reads once it has waited 5 cycles.

For a bucket with an expired slot the scanner takes one of its four locks. The
bank then repeats the read-modify-write under that lock at the inserter's
priority and changes only slots that are still valid and still expired. When
the 2-entry delete queue has room the slots are cleared. When it is full their
stamps are rewritten to the expiry boundary (epoch minus ``idle_timeout``), so
that their age cannot wrap before the next sweep. Only after that write, and
once the lock is ``hold_lead`` cycles old, is one DELETE (bucket and 4-slot
mask) queued, together with an EXPIRED report. A clear that changed nothing
releases its lock at once.

The sweep never waits. A bucket that finds no free scanner lock or a full
delete queue is left for the next sweep and counted. A report that finds the
report queue full is dropped and counted.

6.5 Hits
--------

A registered hit goes to the bank {``hit_flow[13]``, ``hit_flow[12]``}. A
per-bank filter of flows stamped in this epoch, cleared at every epoch advance,
discards repeats. Other hits join a per-bank 8-entry queue that merges hits to
one row into one {row, lane mask}. A queue entry is served by a stamp
read-modify-write that writes the current epoch into its masked lanes, and the
write is skipped when every masked lane already holds it. Queued hits to a row
also ride along any insert or scanner read-modify-write of that row. A hit that
finds the queue full is dropped and counted. Hits are ignored until the bank
has cleared its macros after reset.

6.6 Bank arbitration
--------------------

Each bank has one arbiter for the shadow macro and one for the stamp macro.
Inserter reads and writes and the scanner's locked clears have the first
priority. The scanner's sweep read is forced after 5 cycles of waiting. Hits
take the stamp macro in the cycles left.

6.7 Ordering and protocol rules
-------------------------------

The rules below keep the shadow equal to the flow table and lookups correct.
They are checked by the protocol models of section 13.

1. A bucket is changed only under a lock that its owner takes before the read
   that the change depends on. The lock is held until ``apply_cycles`` after
   the flow table accepted the last command for that bucket, and the flow table
   applies every accepted command within ``apply_cycles``, in order.
2. A bucket is locked at least ``hold_lead`` cycles before its first command is
   offered north. ``hold_lead`` covers the hold answer latency and the lookup
   pipeline's distance from hold query to bucket read. ``hold_lead`` plus
   ``apply_cycles`` is at most 20, which the register fields enforce (16
   and 4).
3. An owner's own locks never block it, and a chain never plans from a word
   that its own planned changes make stale. No unit waits for a lock while
   holding another.
4. An insert starts only when 2 + ``kick_limit`` inserter locks are free, so
   that a chain can always take the locks it may need.
5. A chain's commands leave north as one uninterrupted sequence. When chains
   and deletes both wait, the command port alternates between one whole chain
   and one delete.
6. A scanner delete is queued only after the locked clear has been written.
7. The hold answer is 1 when either queried bucket is held by a valid lock in
   the cycle after the query is registered. It is registered and leaves exactly
   two cycles after the query is registered.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

``core_clk`` enters on the east edge and has one tree. The macros' clock pins
hang on the register tree at the latency of the bank registers, to keep the
hold repair on the macro inputs small (section 10). ``ref_clk`` drives only
``fle_ref_tick``, which divides it by 100 to a 1 us tick and counts the ticks
in a 3-bit Gray code. The Gray code crosses to ``core_clk`` through the
two-flop synchroniser ``fle_sync``, and ``fle_epoch`` counts the ticks,
advances the 8-bit epoch every ``EPOCH_US`` ticks and pulses ``epoch_advance``.
Nothing crosses from ``core_clk`` to ``ref_clk``. The crossing is timed with a
maximum delay that ignores clock latency, not with a false path.

7.2 Clock gates
---------------

Clock gates (``fle_icg``, an ICG cell with test enable) cover the coalescing
entries, the check queue, the bank data registers, the command queue and the
register banks. Their test enable is ``scan_en``. Every gate's enable includes
the synchronised reset, so that the synchronous reset reaches every gated flop.

7.3 Resets
----------

Each domain has a ``fle_reset_sync``, which asserts its reset at once and
releases it two edges after the pin rises. Every other flop resets
synchronously from that output, because ASAP7's scan flops have no reset pin.
With ``scan_mode`` at 1 the reset pin drives the domain's reset directly. Table
10 gives what each reset alone does. The visible effects are specified in the
Balkhash-FLE interface datasheet, section 7.

.. table:: Table 10. Resets

   ===============  ===========================================================
   Reset            Effect
   ===============  ===========================================================
   ``core_rst_n``   Clears every register, queue, entry, lock and counter of
                    the core domain. The handshake outputs are 0 in the cycles
                    that the pin is low. After release the banks write zero to
                    all 256 rows of both macros while ``fle_cmd_out`` sends a
                    DELETE of all four slots for each of the 4,096 buckets.
                    Until both are done (``engine_ready``), misses, hits and
                    hold queries are ignored and ``miss_ready`` stays 0.
                    ``fle_host_if`` discards ``host_in`` beats up to the first
                    ``host_in_last`` and sends RESET_NOTICE first. The
                    ``ref_clk`` domain is not touched.
   ``ref_rst_n``    Stops the tick and restarts the Gray count at 0. The core
                    keeps its state and epoch.
   ===============  ===========================================================

A restart of the Gray count flips up to three bits at once. A ``core_clk`` edge
that falls while those bits arrive can sample an intermediate value and see two
or three changes. ``fle_epoch`` must count such a burst as one tick, for
example by ignoring a change that follows the previous one within a few cycles,
because true ticks are about 850 cycles apart. The bound of one extra tick in
the interface datasheet, section 7.2, rests on this.

7.4 Scan
--------

Every flop except the two in each ``fle_reset_sync`` is a scan flop. Scan flops
are swapped in after the floorplan, and the chains are stitched by location
after global placement. There are K chains (``SCAN_CHAINS``) of at most 700
flops, each in one clock domain, so the ``ref_clk`` flops form a chain of their
own. No chain ends on the first stage of a synchroniser, so that the stage's
output drives only the second stage. K is the smallest count that meets these
rules for the synthesised netlist. The default of 16 holds at most 15 x 700 =
10,500 ``core_clk`` flops. Table 11 gives the modes.

.. table:: Table 11. Modes

   ======  =========  ===========  =====================  ===================
   Mode    scan_en    scan_mode    Clocks                 Resets
   ======  =========  ===========  =====================  ===================
   func    0          0            core 1.176 ns,         through the
                                   reference 10 ns        synchronisers
   shift   1          1            both 10 ns             pins direct
   ======  =========  ===========  =====================  ===================

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.2:1 rectangle sized for 45% starting utilisation, kept low
for the routing congestion around the banks. Table 12 derives it from the
estimated area of the 50,000 cells of Table 6 and the macro sizes of Table 3.

.. table:: Table 12. Outline

   ==============================================  ===============
   Item                                            Area (um2)
   ==============================================  ===============
   Standard cells, planned                         8,000
   ``fakeram7_256x256``, 4 x 33.25 x 84            11,172.0
   ``fakeram_256x128``, 4 x 16.72 x 84             5,617.9
   ``fakeregfile_64x64``, 4 x 8.36 x 28            936.3
   Total                                           25,726.2
   Outline area at 45%, 25,726.2 / 0.45            57,169
   ==============================================  ===============

The height is sqrt(57,169 / 1.2) = 218.3 um and the width 1.2 x 218.3 = 261.9
um. The outline is rounded to 262 x 218 um (57,116 um2, 45.04%, aspect 1.202).
The core lies inside it by the flow's core margin, which raises the starting
utilisation a little (46% for a margin of 1 um). The outline is recomputed from
the frozen netlist at RTL freeze and fixed then. Coordinates below are in um
from the lower-left corner of the outline.

8.2 Macros and channels
-----------------------

The eight large macros fill the east 139.94 um of the core in two rows, flush
with the north and south core edges. The north row holds banks 1 and 3, and the
south row banks 0 and 2. Table 13 gives one row from west to east, with offsets
measured west from the east core edge. Every macro has its pins on one long
side, so the mirrored (MY) macros face east and the others face west, and each
shadow macro faces its stamp macro across a channel.

.. table:: Table 13. Macro row, west to east

   ==========================  ===========  ==================  ===============
   Object                      Orientation  Offset (um)         Pins face
   ==========================  ===========  ==================  ===============
   Shadow bank 1 (0)           MY           139.94 to 106.69    east
   Channel of bank 1 (0)                    106.69 to 86.69
   Stamp bank 1 (0)            R0           86.69 to 69.97      west
   Stamp bank 3 (2)            MY           69.97 to 53.25      east
   Channel of bank 3 (2)                    53.25 to 33.25
   Shadow bank 3 (2)           R0           33.25 to 0          west
   ==========================  ===========  ==================  ===============

The two stamp macros of a row abut back to back. Each channel is 20 um wide and
84 um tall and holds its bank controller, so that the 768 data pins of each
shadow and stamp pair (256 + 128 bits each way) stay local, with the hold
buffers of those pins. A row of 139.94 um gives channels of exactly the 20 um
minimum, and a wider channel moves the west edge of the row (x 122.06 at zero
core margin) toward the keep-out, which ends at x 118. The channel mouths open
on the middle channel between the rows, 218 - 2 x 84 = 50 um tall less twice
the core margin, which carries bucket data, hits and scan results west to the
inserter and the scanner. The west 122 um hold the standard-cell units, with
the command port in the north and the host interface in the south, next to
their pins.

The four register files stand in one column beside ``fle_coalesce``, west of
the keep-out, mirrored (MY) so that their pins face east. The column is 8.36 um
wide and 112 um tall without gaps.

8.3 Keep-out
------------

The chip's thermal and process monitor needs a keep-out of 20 x 24 um at the
pipeline hot spot. It starts at x 98 to 118, y 97 to 121, centred on the middle
channel (y 109) in the mouth where the bank and inserter buses meet. It is a
hard placement blockage and an M1 to M4 routing obstruction, so the M1 rails
and M2 followpins stop at its edges. Its east side stays clear of the macro
rows (west edge x 122.06 less the core margin) for a margin up to 4 um. It
moves to the peak of the first placed power-density map and is fixed at RTL
freeze.

8.4 Pins
--------

Table 14 gives the pins by edge. West and east pins use the horizontal layers
and north and south pins the vertical ones.

.. table:: Table 14. Pins by edge

   ======  ============================================  ===========  ==========  ========
   Edge    Interfaces (north to south, west to east)     Pins         Span        Layers
   ======  ============================================  ===========  ==========  ========
   West    hold query and answer, misses, hits            282          full edge   M4, M6
   North   commands                                       226          x 10-115    M5, M7
   South   host to engine, engine to host                 134          x 10-115    M5, M7
   East    clocks, resets, scan                           6 + 2K       y 84-134    M4, M6
   ======  ============================================  ===========  ==========  ========

The east pins sit between the macro rows (y 84 to 134 at zero core margin)
because the shadow macros of banks 2 and 3 cover the rest of the east edge.

9 Power
=======

The grid has M1 rails with M2 followpins, M5 and M6 straps down to them and
over the macros' M4 supply pins, and an M8 and M9 mesh that carries power only.
The supply enters on the M9 mesh at the chip's bump points. Static IR drop is
held to 3% of 0.63 V, which is 18.9 mV per rail at SS. The block is flat, so
the whole 3% applies at this level, measured from the M9 mesh. Table 15 gives
the macro powers that the analysis assumes.

.. table:: Table 15. Macro power

   =====================  =====  ============  =========
   Macro                  Count  Each (mW)     Total (mW)
   =====================  =====  ============  =========
   ``fakeram7_256x256``   4      6             24
   ``fakeram_256x128``    4      4             16
   ``fakeregfile_64x64``  4      2             8
   Total                  12                   48
   =====================  =====  ============  =========

The macros draw 48 mW / 0.63 V = 76 mA. The standard-cell power is taken from
the activity of the workload run and is added with the first power analysis.

10 Budgets
==========

Table 16 gives the first budgets at SS with 5% OCV. Figures on the macro paths
are estimates, because they rest on the typical-only views.

.. table:: Table 16. Budgets

   =================================  =============================================
   Path                               Budget
   =================================  =============================================
   Period less setup uncertainty      1,176 - 35 = 1,141 ps
   Merge-or-allocate loop             1,141 ps less clock to output and setup of
                                      the entry flops, about 1,050 ps of logic
                                      and wire, with the tag fanning out to
                                      every entry
   Input pin to first flop            1,176 - 530 - 35 = 611 ps (misses),
                                      671 ps (hits, hold queries), 551 ps
                                      (``cmd_ready``), 491 ps (host)
   Last flop to output pin            1,176 - 590 - 35 = 551 ps (north, west),
                                      491 ps (south)
   Ready to load enable               ``cmd_ready`` to 225 flops and
                                      ``host_out_ready`` to 66 flops, about
                                      250 ps against 551 and 491 ps
   Macro read to bank register        218 x 1.1 = 240 ps clock to output, leaving
                                      901 ps for wire and the register's setup
                                      (estimate)
   Bank register to macro input       1,141 ps less 50 x 1.1 = 55 ps setup and
                                      the launch flop's clock to output
                                      (estimate)
   Hold on macro inputs               50 ps hold plus 8 ps uncertainty, about
                                      five buffers per input (estimate)
   Placed timing                      within 5% of the period (59 ps), with scan
                                      flops, clock gates, OCV and uncertainty
   Scan ports in shift                3 ns each way of the 10 ns period
   =================================  =============================================

The macros have 2,184 inputs besides their clocks: 4 x 266 on the shadow
macros, 4 x 138 on the stamp macros and 4 x 142 on the register files. The 256
mask pins of the register files are tied and need no repair, which leaves 1,928
inputs and about 9,600 hold buffers. Room is kept for 11,000, about 800 um2 of
buffers, in the bank channels and around the register files (estimate). They
are placed after synthesis and are not part of the 50,000 planned cells.

11 Throughput
=============

The rates that the engine sustains are given in the Balkhash-FLE interface
datasheet, section 8, and the workload run measures them. This section derives
them from the pipelines.

11.1 Misses
-----------

M1 decides one item per cycle and never waits for the window, so one miss is
accepted every cycle. The key store's read port is the resource behind it. At
one miss per cycle with 10% new flows, inserts take 0.1 reads per cycle and
checks of the 90% merged misses need up to 0.9, which fills the port. The
4-entry key cache carries the margin, because the packets of one flow arrive in
bursts, and the 8-entry check queue absorbs the rest.

11.2 Inserts
------------

An insert into a bucket with room uses the key store's read port once, two
inserter locks, one read in each of two banks, one read-modify-write (two
accesses of each macro) in one of those banks and one command slot. In 4 cycles
the busiest bank then needs 3 accesses, so the banks and the port allow one
insert every 4 cycles when inserts overlap.

The in-flight table sets a second bound. Each insert holds its two locks for at
least ``hold_lead`` + ``apply_cycles`` cycles, from the grant of the last lock
to the release after acceptance. An insert starts only when 2 + ``kick_limit``
of the 12 inserter locks are free, so at most N = floor((10 - ``kick_limit``) /
2) + 1 inserts hold locks at the same time. One insert every 4 cycles therefore
needs ``hold_lead`` + ``apply_cycles`` at most 4N. The condition is necessary
only, because the command queue and the port add cycles to each lock's life.
Table 17 gives N.

.. table:: Table 17. Inserts holding locks at once

   ==================  ==========  ======================================
   ``kick_limit``      N           ``hold_lead`` + ``apply_cycles`` for
                                   one insert in 4 cycles, at most
   ==================  ==========  ======================================
   0                   6           20 (register limit)
   1, 2                5           20
   3, 4                4           16
   5, 6                3           12
   7, 8                2           8
   9, 10               1           4
   ==================  ==========  ======================================

At the reset values (``kick_limit`` 8, ``hold_lead`` 8, ``apply_cycles`` 4) the
bound is (8 + 4) / 2 = 6 cycles per insert.

11.3 Sweep
----------

The scanner's read is granted at least once every 6 cycles in each bank, and
the four banks are swept in parallel. A sweep of 256 rows therefore takes at
most 256 x 6 = 1,536 cycles of reads. The scanner is held to 1,600 cycles,
which leaves 64 cycles for the start after the epoch advance and the last
responses, and stays under the 2,048 cycles that the interface datasheet gives.
The locked clears run at the inserter's priority and not on the scanner's
grants, and the sweep never waits for a lock or a queue, so expired buckets do
not lengthen it.

The four scanner locks bound the delete rate. Each lives at least ``hold_lead``
+ ``apply_cycles`` cycles, so at most 4 deletes leave per 12 cycles at the
reset values. A mass expiry larger than the number of deletes that fit in one
sweep is spread over several sweeps, and the deferred slots are counted.

11.4 Hold answers
-----------------

A query is captured by the port flops at the first edge. It is compared with
the locks in the next cycle, and the answer flops load the result so that
``hold_a_valid`` rises at the third edge after the query was presented. The
latency is fixed at 3 cycles, with one answer per query and no gap.

11.5 Stamp bank load
--------------------

A single-port stamp macro makes one access per cycle. Table 18 gives the demand
on one stamp bank of table 0, which takes the writes of inserts that find room
in ``b0``, when distinct flows hit it every second cycle while inserts run at
one every 4 cycles and a sweep is running.

.. table:: Table 18. Demand on one stamp bank

   ==========================================================  ==================
   Source                                                      Accesses per cycle
   ==========================================================  ==================
   Hits, 0.5 per cycle, a read and a write each                1.000
   Insert reads, half of the inserts                           0.125
   Insert writes, a read and a write for half of the inserts   0.250
   Sweep reads, 256 rows in 2,048 to 1,536 cycles              0.125 to 0.167
   Total                                                       1.500 to 1.542
   ==========================================================  ==================

Hits alone fill the macro, so every access of other work displaces half a hit
in each cycle. Once the 8-entry hit queue is full, the fraction of hits dropped
equals the other load, 0.50 to 0.54. The filter removes only repeated flows,
and with 256 rows per bank a queued hit rarely shares a row with another, so
this case loses about half its hits (estimate). It is the one case of the
required rates that the macro cannot carry. With repeated flows the filter
absorbs every hit after the first in an epoch and no hit is dropped. The
measured drop rate of the distinct-flow case comes from the workload run and is
added here when run.

12 Late changes designed in
===========================

Both changes come after netlist freeze, with macros, pins and the clock tree
frozen. Each is a script on the frozen routed database with its RTL patch in
``eco/``, adds at most 150 instances and moves at most 1% of the placed ones.
Placement density around M1 of ``fle_coalesce`` and around the age compare of
``fle_bank`` stays under 60% to leave room for them. New flops join the nearest
clock leaf and scan chain.

The first change adds a 4-bit class threshold to ``LEARN_CTRL``. A miss whose
class is at or above the threshold is dropped in M1 and counted as a class
drop, in the same cycle as the class mask. Every 4-bit value would drop at
least class 15, so the threshold 0 turns the filter off and is the reset value.
The change needs 4 flops, a 4-bit compare, one gate into the drop condition and
the read path of the field, about 20 instances (estimate).

The second change keeps pinned flows from ageing. The age compare of
``fle_bank`` masks every lane whose pinned bit is set, so the scanner neither
reports nor clears such a slot. The scan read and the locked clear must use the
same compare, so that the change is one gate per lane, 64 instances over the
four banks (estimate).

13 Protocol model results
=========================

The protocol of section 6.7 is model-checked in Murphi with two models, one of
the messages between the engine, the flow table and the lookup pipeline and one
of the miss, insert, bank and scan pipelines cycle by cycle. The models, their
sizes and what they leave out are described in ``model/murphi``. Their results
and the decisions they forced are added here when they have been run.
