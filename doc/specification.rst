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

The block is one flat level in the ASAP7 PDK with 12 SRAM macros, timed at
850 MHz at SS, 0.63 V, 100 C. It was planned at about 50,000 standard cells.
Its frozen netlist has 86,715 cells and 23,971 registers after synthesis
(run r15), for the reasons that section 5 gives. It is not split into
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
                                     set to 32 (run r01)
   Scan parameter                    ``SCAN_CHAINS``, the number K of chains,
                                     set to 40 (section 7.4)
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
``hold_a_valid``) is its flop ANDed with a register of the core reset
synchroniser (section 7.3). It changes only just after a rising edge of
``core_clk``, and no port transfers while the core is in reset.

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
                                checks with a 4-entry key cache, entry life,
                                flow locations
   ``fle_key_store``            the four register files inside ``fle_coalesce``,
                                inserter first on the read port
   ``fle_inserter``             two-table cuckoo insert, kick chains of up to
                                ``kick_limit`` moves, chain commands
   ``fle_inflight``             16 owner-tagged bucket locks (12 for the inserter,
                                4 for the scanner), early unlock, hold answers
   ``fle_bank`` (4)             separate arbiters for shadow and stamp macro of
                                one bank, read-modify-write pipelines, 32-row
                                hit filter and hit queue, 16-lane age compare,
                                clear after reset
   ``fle_scanner``              sweep start and progress, locked clears, deletes
                                and reports
   ``fle_cmd_out``              command queue and north port, whole chains,
                                flush after reset
   ``fle_host_if``              host packet parser, EXPIRED and INSERT_FAIL
                                queues, discard after a core reset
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

The 32-row hit filters of section 6.5 later raised the register count to
22,989 (commit 1881bce). The netlist placed in run r03 has 75,928 cells.
The fixes for findings 18 to 24 of the design review, made after RTL
freeze, raised the netlist to 86,403 cells and 23,968 registers (commit
869bf20), and those for findings 25 to 27 to 86,715 cells and 23,971
registers (run r15). Most of the 979 new registers hold the software replacement of
sections 6.2 and 6.3 (the location of each entry's flow and the stale state)
and the tag hold masks of the check queue (section 6.2).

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
Several entries may therefore hold one tag. An entry, also one whose chain
failed, is not allocated again while a check against it is pending or while a
re-queued miss excludes it. Its key is still needed by the check, and a new key
in it could be that of the excluded miss.

A software insert carries a new action and pinned bit, so its merge must take
effect. When its check finds an equal key, it writes its {pinned, 0, record}
to the key store entry. The allocation write of M2 has priority on the write
port, and the check waits in the compare stage until the port is free. Section
6.2 gives what happens when the inserter has already read the entry's record.
An entry that is free and holds no flow location, because its chain failed or
the sweep deleted its flow, is not written, and neither is one that fails or
ends its linger without a location in the compare cycle. The software insert is re-queued
instead, as after a failed check, because a miss of the flow may already have
allocated another entry, and the written entry would then insert the flow a
second time.

Only one software insert is past M1 at a time. The next one waits in its
register until the one before has allocated an entry or written its record,
and its 64-cycle wait stops meanwhile. Two software inserts of one flow
therefore take effect in the order they arrived, also when the first is
re-queued.

A software insert that finds no free entry, or whose merge finds the check
queue full, is not dropped or counted. Its register, the software register or
the re-queue register, keeps it until M2 shows that it has merged or
allocated, and offers it again otherwise. From then on it is also forced into
M1 in the cycle after an entry is freed, because under a stream of misses the
next miss would take that entry. A re-queued software insert holds the re-queue
register while it waits, so other merges need two free check queue slots
meanwhile. Its own merge then always finds a slot, and a full queue, which
could drain only through that register, cannot stop it.

A failed check waits in the compare stage until the single re-queue register is
free, so the check queue holds its head meanwhile. The register keeps the
item's pinned bit and whether it is a software insert. A re-queued miss is
offered to M1 only in a cycle with no port miss, and is dropped and counted
after waiting 64 cycles. A re-queued software insert is never dropped. Like a
new one, it takes M1 after waiting 64 cycles.

The outcomes and drops seen at the port are given in the Balkhash-FLE interface
datasheet, section 3.1. A class drop is decided in M1, and a merge that finds
the check queue full is dropped in M2. Revision eco1 adds a class threshold to
the class drop (section 12.1). A software insert that takes M1 over a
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
   FREE         a miss allocates it (to WAITING), or a software record is
                written to it while it holds its flow's location (to
                WAITING, stale)
   WAITING      the inserter pops it as the oldest waiting entry (to
                INSERTING)
   INSERTING    the chain fails (to FREE at once) or every lock of its owner
                is released (to LINGER), in both cases to WAITING instead
                when the entry is stale
   LINGER       ``linger_cycles`` cycles with ``miss_ready`` high have passed,
                with one extension of 127 cycles while a miss is re-queued,
                and no pending miss of its tag holds it (to FREE), or a
                software record is written to it (to WAITING, stale)
   ===========  ==============================================================

An entry is stale when a software record was written to the key store after
the inserter read the entry's record, that is in any state but WAITING. A
write in the cycle of the pop still counts as before the read, because the
record is read one cycle after the pop. A stale entry joins the allocation
order again, at once from LINGER or FREE and at the end of its chain from
INSERTING. A failed chain is then retried with the software record, and a
flow already sent north is replaced where it is (section 6.3). Staleness ends
at the next pop. Rejoining entries are appended one per cycle, in cycles
without an allocation. A FREE entry can take a software record only while the
check against it is pending, which also keeps it from being allocated, so its
tag is still that of the key. It takes the record only when it lingered out
with its flow still in the table (section 6.1).

An entry lingers so that a miss of the same flow already inside the lookup
pipeline merges instead of inserting the flow twice. The linger count starts
in the cycle after the release of the entry's last lock, and the entry still
matches in its last linger cycle. The value of ``linger_cycles`` that covers a
given lookup pipeline is derived in the Balkhash-FLE integration notes,
section 3.

A merged or re-queued miss can carry the key of another entry of its tag, one
that it has not been compared with. If that entry were freed before the miss
reached M1 again, the miss would allocate and the flow would be inserted twice,
a case found by the pipeline model (section 13). Every miss in M2, in the check
queue or in the re-queue register therefore keeps a ``WINDOW``-bit hold mask.
It holds the entries that matched the miss in M1, except the one it merged
into, and every entry allocated later with its tag. An allocation of a
different tag clears its entry's bit. A lingering entry whose bit is set in
any hold mask stays in its last linger cycle until the bit clears. The entry
that the miss merged into is not held, because the miss's own check decides
whether the miss belongs to it.

The hold lasts as long as the miss stays in the engine. That can be about 600
cycles, because up to seven failing checks ahead of it in the check queue each
wait up to 64 cycles for the re-queue register, and the miss then waits up to
64 cycles there. A flow of the tag that keeps missing without being learned
can hold such an entry for as long as its misses arrive. That costs a window
entry, not correctness.

An entry whose linger ends while a miss waits in the re-queue register, or
within 63 cycles after a re-queued miss entered M1, also lingers once more for
127 cycles (commit 1cd412f). This extension, granted once per linger, was the
first fix. It does not cover a miss that waits behind two or more failing
checks, which ``test=requeue_pair`` showed inserting its flow twice.

6.3 Inserts
-----------

Table 9 gives the insert pipeline for a bucket with room.

.. table:: Table 9. Insert pipeline

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   I0     Pop the oldest waiting entry and read its record from the key store,
          with priority on the read port. The record returns within 4 cycles.
   I1     Lock {0, b0} and then {1, b1} with owner {0, entry}. The first lock
          is requested only when at least two inserter entries are free, no
          kick chain waits for an entry and at most two started inserts, this
          one included, are undecided. A refused lock is retried later without
          holding the other.
   I2     Read both buckets with their stamps. They lie in different banks,
          one per table.
   I3     The responses return 3 cycles after each read is granted. Choose the
          flow's own slot if it is in the table, else a free slot, ``b0``
          first. Write {1, pinned, signature} and the current epoch in one
          read-modify-write of both macros, and queue one INSERT. The lock of
          the bucket left unchanged is released one cycle after the decision.
   =====  =====================================================================

Inserts start one at a time and are decided in start order. Each table has a
response queue of two buckets, which is why at most two started inserts may be
undecided.

When both buckets are full the inserter builds a kick chain. It picks a random
unpinned slot whose victim's other bucket (``bucket ^ fold11(victim
signature)``, in the other table) is not already in the chain and whose slot
is not already planned. It locks that bucket under the same owner, reads it
through the chain's own planned changes and repeats, up to ``kick_limit``
moves. A victim whose bucket another owner holds is excluded and another
eligible victim of the same step is drawn, so a chain never waits on another
owner's lock. When no inserter entry is free, the chain waits with its locks
until one is released, and meanwhile no insert takes a first lock. A moved
flow keeps its stamp and the new flow gets the current epoch, each written in
the same read-modify-write as its valid bit. A hit to a victim's old location
that arrives while the chain holds its buckets sets the stamp that the chain
writes. Once the chain has written over that location, the hit is sent on to
the victim's new location until ``apply_cycles`` cycles after the flow table
accepted the command that fills the old location, which is the next victim's
MOVE or the INSERT. Each command is counted with the ``apply_cycles`` under
which it was accepted, so a write of LOCK_TIMING in that time changes no
count, and only the victims of the last chain are sent on. A chain that has
found its free slot is decided only after that time for the INSERT of the
chain before it. With no eligible victim left or ``kick_limit`` reached, the
chain fails. It releases its locks, writes nothing, sends no command and
reports the record to the host (INSERT_FAIL), and the entry is freed.

A failed insert commits in start order like any other. Its commit pushes the
record and pinned bit into the 2-entry INSERT_FAIL queue of ``fle_host_if``,
which counts INSERT_FAILED, and frees the context in the same cycle. The
queue's ready is registered from its count. While the queue is full the
failed context waits at the commit, and the contexts behind it wait too, until
the oldest report's fourth beat is loaded into the output register. Two
entries hold one report being sent and the next failure, because a report
takes 4 cycles at ``host_out`` while ``host_out_ready`` is high, inserts are
decided at most once every 4 cycles on average (section 11.2), and only RESYNC,
RESET_NOTICE and READ_DATA go ahead of INSERT_FAIL.

Because decisions follow the start order, inserts started behind a kick chain
hold both their locks until the chain ends. When the chain waits for an entry
and the start stage is between inserts (not inside a lock pair or a read),
every insert behind the chain drops its locks, one owner per cycle and oldest
first. Their bucket reads still in flight are discarded, and they start again
from the first one after the chain. This rewind is what keeps the start rule of
stage I1 free of deadlock (section 6.7, rule 4).

Each entry keeps the location of its flow ({valid, table, bucket, slot}). The
INSERT that the entry's chain pushes into the command queue sets it, every
pushed MOVE whose from location it equals moves it, and a pushed scanner
DELETE whose bucket and mask cover it clears it, as does an allocation. Every
such command is pushed while its owner holds the bucket (section 6.7, rule 1),
so the location cannot change once an insert holds both its buckets. The
inserter takes the location of its entry at the grant of the second lock. At
the decision, when the location is valid, lies in ``b0`` or ``b1`` and holds a
valid slot with the record's signature, the insert replaces the flow in
place. It writes the slot with the new pinned bit and the current epoch, and
queues one INSERT for that location with the new action, like a room insert.
A stale entry whose flow is not in the table, because its chain failed or the
sweep deleted the flow, is inserted as a new flow.

A successful chain writes the shadow and stamps and then pushes its commands in
consecutive cycles, the move into the free slot first and the new flow's INSERT
last, so that every flow is always in one of its buckets. The first command is
pushed into the command queue no earlier than ``hold_lead`` cycles after the
last lock of the chain was granted, and is offered north one cycle after the
push at the earliest.

6.4 Sweep
---------

A sweep starts at an epoch advance when sweep enable is set, the engine is
initialised and no sweep is running. It reads rows 0 to 255 of the four banks
in parallel, one row counter per bank, without locks. The bank compares the 16
lanes of each row and returns a lane as expired when it is valid and the
current epoch minus its stamp, modulo 256, is at least ``idle_timeout``. In
revision eco2 a pinned lane is never expired (section 12.2). The
scanner read is granted at least once every 6 cycles in each bank while no
stamp rewrite waits, because the bank forces it over hits and inserter reads
once it has waited 5 cycles. The sweep read is a plain read. When it finds an
expired slot aged 128 epochs or more, the bank queues the row in a 4-entry
rewrite queue and then makes a read-modify-write of it that sets the stamp of
every expired slot older than the expiry boundary (epoch minus
``idle_timeout``) to that boundary. A slot that the sweep leaves, for any
reason, is read again by a later sweep long before its age wraps, so it cannot
turn current.

For a bucket with an expired slot the scanner takes one of its four locks. The
bank then makes a read-modify-write of the row under that lock at the
inserter's priority and changes only slots that are still valid and still
expired. When the 2-entry delete queue has room the slots are cleared. When it
is full their stamps are rewritten to the expiry boundary. Only after that
write, and once the lock is ``hold_lead`` cycles old, is one DELETE (bucket
and 4-slot mask) queued, together with an EXPIRED report. A clear that changed
nothing releases its lock at once.

The sweep never waits for a bucket. A bucket that finds no free scanner lock
or a full delete queue, or that is still untried when the answer for the
bank's next row arrives, is left for the next sweep. Up to 21 buckets can be
left in one cycle. Their sum is registered and added to SCAN_DEFERRED in the
next cycle, so a READ counts every bucket left two or more cycles before it
executes. A report that finds the report queue full is dropped and counted.

6.5 Hits
--------

A hit is registered at the pins and again in the inserter, which sends a hit
to a kick chain's victim on to its new location (section 6.3). It then goes to
the bank {``hit_flow[13]``, ``hit_flow[12]``} of its location. A
per-bank filter of flows stamped in this epoch discards repeats. It holds 32
entries, each a row and a 16-lane mask. When a stamp write applies hits, their
lanes join the entry that already holds their row, or a new entry takes the
place of the oldest. Lanes rewritten by an insert or a scanner clear leave the
filter. Every epoch advance empties it, and it is not consulted in the cycle of
the advance, because the epoch has already moved in that cycle and an entry of
the previous epoch must not discard a hit. Nor is it consulted for a hit sent
on by a chain, whose new lane can still be listed for the flow it held before.

Other hits join a per-bank 8-entry queue that merges hits to one row into one
{row, lane mask}. A queue entry is served by a stamp read-modify-write that
writes the current epoch into its masked lanes, and the write is skipped when
every masked lane already holds it. Queued hits to a row also ride along any
insert write or scanner clear of that row, and a hit that reaches the queue
while an insert write of its lane is in the access or capture stage is
dropped, because it was for the flow that the write replaced and a kick chain
has put it in the stamp that it writes for that flow. An inserter read goes
ahead of the queue, so it returns the lanes of the queued hits to its row, and
of a hit queued in its grant cycle, with the current epoch as stamp. The
inserter watches every later hit to the buckets that it has read, from the
record of the insert on and, for a kick chain's next bucket, from its pick on,
so the stamps that a chain carries hold every hit to those locations that
arrived before they are written. The watch compares the location that a hit
names, so a hit that the chain before it sends on into one of those buckets
after the read is not seen there. A hit that finds all eight entries in use
takes the entry that is served in that cycle, and is dropped and counted only
when none is served. Hits are ignored until the bank has cleared its macros
after reset.

The filter size follows from the stamp macro's one access per cycle. Inserts
and the sweep take up to 0.54 of it (section 11.5), so hits in every second
cycle keep about 0.46. With N filter entries and K rows that are hit
repeatedly in an epoch, the repeats that miss the filter cost 0.5 x (1 - N / K)
reads per cycle. For 8 entries and K = 32 this is 0.375, which leaves nothing
for a burst of inserts. With N of K or more, only the first hit of a flow in
each epoch costs a read and a write, 64 accesses per 850-cycle epoch at K = 32.
The workload run has 32 hot flows per bank, and its hit drops fell from 34 to
0 with the 32-entry filter and the arbitration of section 6.6 (commit
a852328).

6.6 Bank arbitration
--------------------

Each bank has one arbiter for the shadow macro and one for the stamp macro.
Inserter reads and writes and the scanner's locked clears have the first
priority. The scanner's sweep read is forced after 5 cycles of waiting, and no
read-modify-write is started when it has waited 2 cycles, because its write
would fall in the cycle of the forced read. A queued stamp rewrite goes before
all of them. It waits like the other read-modify-writes while one of its row is
in the access or capture stage, and the sweep read is not requested until the
rewrite queue is empty, so a rewrite never meets a forced read. Hits take the
stamp macro in the cycles left.

When six or more of the eight hit queue entries are in use, the hits take
every second cycle ahead of inserter reads and writes and scanner clears. A
forced sweep read still goes first. Without this rule a sweep start, an insert
burst and the first hits of a new epoch together overflowed the queue in the
workload run, and the alternation keeps inserts going when distinct flows
overload a bank.

6.7 Ordering and protocol rules
-------------------------------

The rules below keep the shadow equal to the flow table and lookups correct.
The protocol models of section 13 check them. The message and pipeline models
were written to an earlier form of rule 4, which reserved 2 + ``kick_limit``
entries at every start, and the start model checks the rule as built, with
abstract buckets.

1. A bucket is changed only under a lock that its owner takes before the read
   that the change depends on. The flow table applies a command transferred at
   edge a, in order, by edge a + max(``apply_cycles``, 1), so a setting of 0
   counts as 1, and the setting in force at edge a counts for it. The lock is
   held long enough for such a flow table and is released after the last
   command for that bucket has been applied. A room insert releases the bucket
   that it leaves unchanged one cycle after its decision, and an insert that
   gives up its locks (a refused second lock, a failed chain or a rewind) has
   sent no command for them.
2. The chain's last lock is granted at least ``hold_lead`` cycles before its
   first command is pushed into the command queue, and that command is offered
   north one cycle after the push at the earliest. ``hold_lead`` covers the hold
   answer latency and the lookup pipeline's distance from hold query to its
   later bucket read. ``hold_lead`` plus ``apply_cycles`` is at most 20, which
   the register fields enforce (16 and 4).
3. An owner's own locks never block it, and a chain never plans from a word
   that its own planned changes make stale. No unit waits for a bucket that
   another owner holds. The one wait with locks held is a chain's wait for a
   free inserter entry, which rule 4 keeps finite.
4. An insert takes its first lock only when at least two inserter entries are
   free, no chain waits for an entry and at most two started inserts are
   undecided. A chain that needs an entry makes the undecided inserts behind it
   drop their locks and start again. Every other inserter lock is then held by
   an insert that has decided, which releases it after its bank write, its
   commands and ``apply_cycles`` without needing an entry, and no insert starts
   meanwhile. The chain needs at most 2 + ``kick_limit`` <= 12 entries, so it
   always gets them and the inserter cannot deadlock.
5. A chain's commands leave north as one uninterrupted sequence. When chains
   and deletes both wait, the command port alternates between one whole chain
   and one delete.
6. A scanner delete is queued only after the locked clear has been written.
7. The hold answer is 1 when either queried bucket is held by a valid lock in
   the cycle after the query is registered. A lock granted in that cycle or
   later is not seen. The answer is registered and leaves exactly two cycles
   after the query is registered. A held lookup queries again and never reads
   a held bucket. After a core reset every bucket counts as held until the
   last flush DELETE has been applied, timed like a lock released by that
   command, because the flow table keeps the old flows until then. A query
   that gets no answer because of a core reset (section 7.3) counts as held
   and is presented again.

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
That reset comes from a register, so it changes an enable only just after a
clock edge and cannot cut a clock pulse short.

7.3 Resets
----------

Each domain has a ``fle_reset_sync``, two flops (``stage1``, ``stage2``) with
no reset of their own that synchronise assertion and release alike. The
domain's reset asserts at the second rising edge of its clock after the pin
falls and is released at the second rising edge after the pin rises, or one
edge later when the pin changes inside the first stage's setup window. Every
other flop resets synchronously from ``stage2``, because ASAP7's scan flops
have no reset pin. The reset therefore reaches the logic, the clock-gate
enables and the macro controls only from a clock edge, and never inside a
setup window of a domain that is still running.

The handshake outputs are ANDed with ``stage2``, the same registered reset
that resets the core, so they fall at the edge at which the core enters reset
and stay 0 until it is released. A separate copy of ``stage2`` for the port
gates is not used, because a synchroniser's first stage must feed only its
second stage. The layout's timing repair buffers that net so that the gates
meet the output budgets. Transfers at the edges before that edge complete at
the ports, and what they brought into the engine is lost in the reset. With
``scan_mode`` at 1 each reset pin drives its domain's reset and the port gates
directly.

Each reset pin must stay low for at least 3 cycles of its own clock, with that
clock running: 3 ``core_clk`` cycles (3.53 ns) for ``core_rst_n`` and 3
``ref_clk`` cycles (30 ns) for ``ref_rst_n``. Three periods contain at least
two edges at which the first stage samples the low pin cleanly, whatever its
phase, so the reset is asserted for at least two edges. A shorter pulse can be
missed.

At power-up every flop is unknown. The synchroniser flops are known once the
pin has been low for two rising edges, and the handshake outputs are 0 from
then on. The other flops are reset at the third edge. Before that the
handshake outputs are unknown in a four-state simulation and undefined in
silicon, and the neighbours must ignore them for the first two ``core_clk``
edges of a power-up reset.

Table 10 gives what each reset alone does. The visible effects are specified
in the Balkhash-FLE interface datasheet, section 7.

.. table:: Table 10. Resets

   ===============  ===========================================================
   Reset            Effect
   ===============  ===========================================================
   ``core_rst_n``   Clears every register, queue, entry, lock and counter of
                    the core domain. The handshake outputs are 0 while the
                    core is in reset. After release the banks write zero to
                    all 256 rows of both macros while ``fle_cmd_out`` sends a
                    DELETE of all four slots for each of the 4,096 buckets.
                    Until both are done (``engine_ready``), misses and hits
                    are ignored and ``miss_ready`` stays 0. Every hold query
                    is answered with hold until the last flush DELETE has
                    been applied. ``fle_host_if`` discards ``host_in`` beats
                    up to the first ``host_in_last`` and sends RESYNC and
                    then RESET_NOTICE before any other packet. The
                    ``ref_clk`` domain is not touched.
   ``ref_rst_n``    Stops the tick and restarts the Gray count at 0. The core
                    keeps its state and epoch.
   ===============  ===========================================================

The host keeps its ``host_out`` parser across a core reset, so a packet that
the reset cut is still open there when the engine starts sending again. The
longest packets, INSERT_FAIL and RESYNC, have 4 beats, so a cut packet holds 1
to 3 beats. A packet of L beats that ends it gives the host a packet of L + 1
to L + 3 beats, and only L of 4 or more keeps that length off 4 for every cut.
RESYNC therefore has 4 beats, the shortest that works. A one-beat marker is not
enough, because the beats after the first carry record bits of any value, so
the host cannot tell the marker from the fourth beat of INSERT_FAIL. The host
discards the overlong packet and parses RESET_NOTICE as a new packet, and a
host that was idle sees RESYNC whole and ignores it. ``fle_host_if`` counts the
five beats of RESYNC and RESET_NOTICE in a 3-bit register that resets to 5.

A hold query is answered only when the core reset is not asserted at any
edge from the one that registers the query to the one that sends the answer.
A query registered up to two edges before the reset asserts, or while the
core is in reset, gets no answer. The lookup pipeline must take a missing
answer as hold and present the query again.

A restart of the Gray count flips up to three bits at once. A ``core_clk`` edge
that falls while those bits arrive can sample an intermediate value and see two
or three changes. ``fle_epoch`` must count such a burst as one tick, for
example by ignoring a change that follows the previous one within a few cycles,
because true ticks are about 850 cycles apart. The bound of one extra tick in
the interface datasheet, section 7.2, rests on this.

7.4 Scan
--------

Every flop except those in each ``fle_reset_sync`` is a scan flop. Scan flops
are swapped in after the floorplan, and the chains are stitched by location
after global placement. There are K chains (``SCAN_CHAINS``) of at most 700
flops, each in one clock domain, so the ``ref_clk`` flops form a chain of their
own. No chain ends on the first stage of a synchroniser, so that the stage's
output drives only the second stage. The netlist has 23,971 registers (run
r15), of which the four synchroniser flops of the two ``fle_reset_sync``
are not scanned. The 23,957 ``core_clk`` scan flops need at least 35 chains
of 700, so 36 chains with the ``ref_clk`` chain. K is set to 40 to leave room,
which gives 39 ``core_clk`` chains of 614 or 615 flops and one ``ref_clk``
chain of 10 (run r15). Table 11 gives the modes.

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
um. The plan rounded the outline to 262 x 218 um (57,116 um2, 45.04%, aspect
1.202), with the core inside it by the flow's core margin.

The first placement on that outline (run r02) showed that the estimate was
low. With the scan flops swapped in, the netlist of 63,913 cells filled 54.5%
of the 55,061 um2 core. The netlist of commit 1881bce, with the 32-row hit
filters, has 75,928 cells. The outline was therefore recomputed from the
netlist at the same aspect ratio, with the width raised until the placed
netlist with its scan flops and taps started at 45%. Table 13 compares the two
outlines.

.. table:: Table 13. Planned and recomputed outlines

   ===================================  ==============  ==============  ==============
   Item                                 Plan (r02)      Built (r03)     Frozen (r11)
   ===================================  ==============  ==============  ==============
   Die (um)                             262 x 218       296 x 246       302 x 251
   Die area (um2)                       57,116          72,816          75,802
   Core area (um2)                      55,061          70,478          73,373 (rows)
   Cells of the synthesised netlist     63,913          75,928          86,403
   Starting utilisation                 54.5%           45.5%           45.3%
   ===================================  ==============  ==============  ==============

In run r03 the height is the width divided by 1.2, rounded down to 246 um,
and the core lies 2.16 um inside the die on every side. The floorplan check
holds the starting utilisation to 43% to 47% (commit 6a4c46f).

The RTL was frozen at commit ca1afeb, on a 296 x 246 um die (72,816 um2),
where the netlist of run r07 started at 46.1%. The fixes for design review
findings 18 to 24 (commits 88eb7cd, 5760737, a3e0ba5 and 7059ee9) raised
the netlist to 86,403 cells and 23,968 registers, which started at 47.1% in
that outline (run r10). The outline was therefore derived once more from
this netlist, which is frozen at commit 32ca38a, by the same rule. With its
scan flops, taps and the macros it covers 33,220 um2 after the floorplan.
At 45% that asks for 73,822 um2 of core, and a 1.2:1 die whose core lies
2.16 um inside it on each side gives that at a width of 302.4 um. The width
is rounded down to 302 um and the height, 302 / 1.2, to 251 um, which
starts at 45.3% of the 73,373 um2 of rows (run r11, last column of Table 13).
The fixes for design review findings 25 to 27 then added 312 cells and three
registers; that netlist covers 33,250 um2 and also starts at 45.3% (run r15).
Coordinates below are in um from the lower-left corner of the die.

8.2 Macros and channels
-----------------------

The eight large macros fill the east 140 um of the core in two rows, flush
with the north and south core edges, so that the rows span x 159.84 to 299.84
and lie at y 2.16 to 86.16 and y 164.64 to 248.64 (run r11). The north row holds banks 1
and 3, and the south row banks 0 and 2. Table 14 gives one row from west to
east, with offsets measured west from the east core edge. Every macro has its
pins on one long side, so the mirrored (MY) macros face east and the others
face west, and each shadow macro faces its stamp macro across a channel.

.. table:: Table 14. Macro row, west to east

   ==========================  ===========  ==================  ===============
   Object                      Orientation  Offset (um)         Pins face
   ==========================  ===========  ==================  ===============
   Shadow bank 1 (0)           MY           140.00 to 106.75    east
   Channel of bank 1 (0)                    106.75 to 86.72
   Stamp bank 1 (0)            R0           86.72 to 70.00      west
   Stamp bank 3 (2)            MY           70.00 to 53.28      east
   Channel of bank 3 (2)                    53.28 to 33.25
   Shadow bank 3 (2)           R0           33.25 to 0          west
   ==========================  ===========  ==================  ===============

The two stamp macros of a row abut back to back. Each channel is 20.03 um wide
and 84 um tall and holds its bank controller, so that the 768 data pins of each
shadow and stamp pair (256 + 128 bits each way) stay local, with the hold
buffers of those pins. The floorplan refuses a channel under 20 um. The channel
mouths open on the middle channel between the rows, 164.64 - 86.16 = 78.48 um
tall, which carries bucket data, hits and scan results west to the
inserter and the scanner. Global placement keeps logic out of the middle
channel from the west edge of the macro rows (x 159.84) to the east core
edge, to leave its tracks to those buses, while repair and legalisation may
still use it. The west 157.68 um of the core
hold the standard-cell units, with the command port in the north and the host
interface in the south, next to their pins.

The four register files stand in one column beside ``fle_coalesce``, west of
the keep-out at x 60, from y 30 upwards, mirrored (MY) so that their pins face
east. Each macro's bottom edge lies on the 0.048 um grid on which its M4 pins
meet the M4 tracks. Their M1 to M4 obstructions close the horizontal M2 and
M4 tracks over the whole column, and in run r11 global routing first
overflowed on M6 above it (one track at x 66, y 92). The register files
therefore stand 4.32 um (16 rows) apart, which opens three passages for
those tracks, and the column is 8.36 um wide and 125.1 um tall (y 30.00 to
155.06). The macro rows are snapped to the same grid, which moves the north
row 0.2 um down.

8.3 Keep-out
------------

The chip's thermal and process monitor needs a keep-out of 20 x 24 um at the
pipeline hot spot. The plan put it at x 98 to 118, y 97 to 121, where runs r03
to r06 kept it. At RTL freeze it moved to the peak of the power-density map of
the first complete layout (run r05): ``make power_map`` reports each
instance's power at SS with every input toggling in a fifth of the cycles,
spreads the specification's macro powers over the macros, and searches the
20 x 24 um window off the macros with the most power. That window, and the
keep-out from commit 4f07cae, was x 82 to 102, y 116 to 140, at 3.73 mW per
1,000 um2 against a die mean of 1.69. On the placement of the frozen netlist
in the 302 x 251 um outline (run r11) the peak had moved, so the keep-out
moved with it to x 110 to 130, y 136 to 160, at 4.23 mW per 1,000 um2
against a die mean of 1.59 (an estimate, because the activity is vectorless
and the macro powers are the specification's). It lies between the
register-file column and the macro rows, north-west of the die centre (x 151,
y 125.5), among the coalescing, inserter and in-flight logic. It is a hard placement
blockage and an M1 to M4 routing obstruction, and the standard-cell rows are
cut around it, so the M1 rails and M2 followpins stop at its edges. Global
placement keeps a 2 um ring around it free (a soft blockage), because cells
packed against its edges left global routing too few M6 tracks to climb over
it (run r12).

8.4 Pins
--------

Table 15 gives the pins by interface as placed in run r15. West and east
pins may use M4 and M6 and north and south pins M5 and M7, and the pin placer
put them all on M4 and M5. The west regions are fractions of the die height
(0.64 to 0.82, 0.20 to 0.62 and 0.08 to 0.18), so that the hold pins face the
in-flight table and the miss and hit pins the coalescing queue, and the east
region is 0.42 to 0.58 of it. The floorplan places the pins in these regions,
and the flow's pin placement after global placement places them again within
them, next to their logic.

.. table:: Table 15. Pins by interface

   ======  ==========================  ===========  ===================  ========
   Edge    Interfaces                  Pins         Span (um)            Layer
   ======  ==========================  ===========  ===================  ========
   West    hold query and answer       25           y 160.72-163.21      M4
   West    misses                      242          y 62.99-90.06        M4
   West    hits                        15           y 25.36-45.13        M4
   North   commands                    226          x 52.72-93.42        M5
   South   host to engine, engine to   134          x 29.77-80.94        M5
           host
   East    clocks, resets, scan        6 + 2K = 86  y 105.42-145.55      M4
   ======  ==========================  ===========  ===================  ========

The east pins sit between the macro rows (y 86.16 to 164.64), in the mouth of
the middle channel, because the shadow macros of banks 2 and 3 cover the rest
of the east edge.

9 Power
=======

The grid has M1 rails with M2 followpins, M5 and M6 straps down to them and
over the macros' M4 supply pins, and an M8 and M9 mesh that carries power only.
The supply enters on the M9 mesh at the chip's bump points. Static IR drop is
held to 3% of 0.63 V, which is 18.9 mV per rail at SS. The block is flat, so
the whole 3% applies at this level, measured from the M9 mesh. Table 16 gives
the macro powers that the analysis assumes.

.. table:: Table 16. Macro power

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

Table 17 gives the first budgets at SS with 5% OCV. Figures on the macro paths
are estimates, because they rest on the typical-only views.

.. table:: Table 17. Budgets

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
   Hold on macro inputs               50 ps hold plus 13 ps uncertainty (8 ps
                                      and a 5 ps margin), about five buffers
                                      per input (estimate)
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

The macros' hold margin is derived as follows. Their views are typical only,
so the 50 ps hold requirement of every input holds unchanged at the FF
corner, while the 10% instance derate of the constraints acts on their
delays and not on that requirement. A tenth of it, 5 ps, is kept on top of
the 8 ps hold uncertainty: the constraints give the macros' clock pins a hold
uncertainty of 13 ps, so the layout repairs to it and sign-off times it.
They give those pins the clocks' setup uncertainty of 35 ps as well, so that
each pin that carries an uncertainty states it for both checks.
The layout repairs hold with a 15 ps margin on placement and global-route
estimates, and once more with a 3 ps margin on the extracted full route
(the layout's stage after detailed routing), which covers
the step from the layout's extraction to sign-off's (0.2 ps on the worst
macro input in run r10, 0.8 ps on the worst hold path in run r11).

Each macro's clock pin has a leaf of its own, driven by a copy of the nearest
register leaf's driver. At FF it is clocked about 40 ps after the registers
that feed it (run r15: 243.1 ps at bank 2's shadow macro against 203.8 ps at
its write-enable register), so each macro input needs about 50 + 13 + 40 ps
less the register's clock to output of data delay, which is why it takes
several buffers.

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
bursts, and the 8-entry check queue absorbs the rest. Key checks have no
guaranteed rate. While a re-queued miss waits for an idle cycle, merged misses
can find the check queue full and are dropped (interface datasheet, section
3.1).

The testbench measures the longest gap between accepted misses while a miss is
offered in every cycle. It fails a gap of more than 1 cycle in
``test=workload`` and in the flood of new keys of ``test=coalesce``. With
software inserts taken over the flood, ``miss_ready`` may fall for one cycle
(interface datasheet, section 3.1), so the bench fails a gap of more than 2
cycles or ``miss_ready`` low for more than 1. The bench at 3373431 measured
gaps of 1, 1 and 2 cycles.

11.2 Inserts
------------

An insert into a bucket with room uses the key store's read port once, two
inserter locks, one read in each of two banks, one read-modify-write (two
accesses of each macro) in one of those banks and one command slot. In 4 cycles
the busiest bank then needs 3 accesses, so the banks and the port allow one
insert every 4 cycles when inserts overlap.

The in-flight table sets a second bound. A room insert holds both locks only
until its decision and then keeps the lock of the bucket it writes, for at least
``hold_lead`` + ``apply_cycles`` cycles from the grant of its last lock to the
release after acceptance. At one insert every 4 cycles and the largest sum of
20, about 20 / 4 = 5 kept locks are live at once. At most two undecided inserts
hold two locks each, which makes 9 of the 12 inserter entries. The other 3
entries, or 12 cycles of lock life at that rate, cover the cycle from push to
offer, the command queue and the port. The in-flight table therefore allows
one insert every 4 cycles at any register setting, as long as no chain waits.

A kick chain takes up to 2 + ``kick_limit`` entries. While it waits for one, no
insert starts, and the inserts behind it rewind (section 6.3). While it is
undecided only one insert behind it can start, so the inserts after it refill
the pipeline once it decides. In ``test=insert_mixed`` (``kick_limit`` 10,
``hold_lead`` 16, ``apply_cycles`` 4, one flow in 13 into a crowded corner) the
room inserts away from chains took 3.92 cycles each, and 3.86 over all room
pairs including the first two after each chain (bench at 3373431). The rate of
one insert every 4 cycles does not cover the pairs next to a chain, so the
bench asserts it on the pairs away from chains only.

Room inserts into a bucket that an earlier insert still holds wait for its
release, about ``hold_lead`` + ``apply_cycles`` cycles, as rule 1 of section
6.7 sets, so the rate is that of inserts into different buckets. The random
flows of ``test=workload`` meet it (Table 18).

The earlier start rule reserved 2 + ``kick_limit`` entries for every insert,
so that at ``kick_limit`` 9 or 10 only one insert held locks at a time. Table
18 gives the insert rates measured by the testbench before and after the rule
of section 6.3 replaced it, by the name that the bench prints, and the bound
that the bench asserts on each. The runs of ``test=kicks`` use ``kick_limit``
10, ``hold_lead`` 16 and ``apply_cycles`` 4, and ``test=workload`` uses 8, 8
and 4.

.. table:: Table 18. Cycles per insert into buckets with room

   =====================================  =================  ==========  ========  ================
   Figure                                 Run                Cycles per  Asserted  Source
                                                             insert      bound
   =====================================  =================  ==========  ========  ================
   earlier start rule                     ``test=kicks``     17.64       none      commit 58a83be
   ``insert_cycles_lock20``               ``test=kicks``     3.85        4.00      bench at 3373431
   ``insert_cycles_room_kick10``          ``test=kicks``     3.86        4.00      bench at 3373431
   ``insert_cycles_room_between_chains``  ``test=kicks``     3.92        4.00      bench at 3373431
   ``insert_cycles_room_all_pairs``       ``test=kicks``     3.86        none      bench at 3373431
   ``insert_cycles``                      ``test=workload``  3.65        4.00      bench at 3373431
   =====================================  =================  ==========  ========  ================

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

The testbench fails a ``SWEEP_CYCLES`` read above 2,048 in every run, and the
longest sweep of each measurement above 1,600 cycles or at 0. The bench at
3373431 measured 1,520 cycles in ``test=workload`` (``sweep_cycles``), 1,539
with half of bank 0 expiring (``sweep_half_expired_cycles``) and 1,292 after
the expiry storm (``storm_sweep_cycles``), both in ``test=sweeps``. The
inserts during the storm (``storm_insert_cycles``, 9.55 cycles each) are paced
by the miss stream and not by the inserter, and have no bound.

The four scanner locks bound the delete rate. Each lives at least ``hold_lead``
+ ``apply_cycles`` cycles, so at most 4 deletes leave per 12 cycles at the
reset values. A mass expiry larger than the number of deletes that fit in one
sweep is spread over several sweeps, and the deferred slots are counted.

11.4 Hold answers
-----------------

A query is captured by the port flops at the first edge. It is compared with
the locks in the next cycle, and the answer flops load the result so that
``hold_a_valid`` rises at the third edge after the query was presented. The
latency is fixed at 3 cycles, with one answer per query and no gap, also
during the recovery after a core reset. The testbench fails every answer of
every run that comes at any other edge, and every query left without an
answer (``hold_latency_cycles`` 3 in ``test=workload``, bench at 3373431).

11.5 Stamp bank load
--------------------

A single-port stamp macro makes one access per cycle. Table 19 gives the demand
on one stamp bank of table 0, which takes the writes of inserts that find room
in ``b0``, when distinct flows hit it every second cycle while inserts run at
one every 4 cycles and a sweep is running.

.. table:: Table 19. Demand on one stamp bank

   ==========================================================  ==================
   Source                                                      Accesses per cycle
   ==========================================================  ==================
   Hits, 0.5 per cycle, a read and a write each                1.000
   Insert reads, half of the inserts                           0.125
   Insert writes, a read and a write for half of the inserts   0.250
   Sweep reads, 256 rows in 2,048 to 1,536 cycles              0.125 to 0.167
   Total                                                       1.500 to 1.542
   ==========================================================  ==================

A sweep read that rewrites expired stamps (section 6.4) takes one more access.
The table leaves it out, because a row needs it only when it holds a slot
that a sweep left or first read after its expiry epoch.

Hits alone fill the macro, so every access of other work displaces half a hit
in each cycle. Once the 8-entry hit queue is full, the fraction of hits dropped
equals the other load, 0.50 to 0.54. The filter removes only repeated flows,
and with 256 rows per bank a queued hit rarely shares a row with another, so
this case was estimated to lose about half its hits. It is the one case of the
required rates that the macro cannot carry. With repeated flows the filter
absorbs every hit after the first in an epoch, and only first hits that meet
a sweep or inserts can be dropped.

The testbench asserts the upper end of the other load, 54.2% of the hits sent
to the bank, as the bound on distinct flows, and no drop at all for repeated
flows. A measurement of fewer than 1,000 hits in either case fails.

The stamps run of the testbench measures both cases in bank 0 with inserts
into that bank and a sweep in every epoch, about 2,000 hits each. Table 20
gives the results, which include the crowded-queue arbitration of section
6.6, and the bound that the bench asserts on each.

.. table:: Table 20. Hit drops measured

   ==============================================  ==========  ========  ================
   Case                                            Hits        Asserted  Source
                                                   dropped     bound
   ==============================================  ==========  ========  ================
   Distinct flows, ``test=stamps``                 19.1%       54.2%     bench at 3373431
   Repeated flows, ``test=stamps``                 0.0%        0         bench at 3373431
   Workload, one hit a cycle, ``test=workload``    0           0         bench at 3373431
   ==============================================  ==========  ========  ================

The distinct-flow rate was 60.6% before the 32-row filter and the
crowded-queue rule (commit a852328).

A filter entry whose lanes have all left still names its row. Were it taken
again for that row instead of a new entry, the hit filter would keep working
and only the order of replacement would change, which costs about one stamp
read per epoch and no drop. In a directed trial outside the testbench (bench
at 106986b with that change made to one entry of bank 3), 16,642 hits to sets
of 32 repeated flows that moved by 16 rows every epoch, over 40 epochs of
1 us with a sweep in each, took 1,410 stamp reads against 1,402, with no drop
in either. No bound of this section separates the two.

12 Late changes designed in
===========================

Both changes come after netlist freeze, with macros, pins and the clock tree
frozen, and each makes a revision of the one sign-off configuration (``eco1``
and ``eco2``, Table 1). A revision is built from the base by an RTL patch and a
testbench patch kept in ``eco/``, which ``make eco1`` and ``make eco2`` apply to
a copy of the sources under ``build/``, so that the base RTL stays as frozen
and ``make`` still rebuilds the base. Both revisions start from the base, and
neither contains the other. The layout of each revision is a script on the
base's routed database, adds at most 150 instances and moves at most 1% of the
placed ones. Placement density around M1 of ``fle_coalesce`` and around the
age compare of ``fle_bank`` stays under 60% to leave room for them. New flops
join the nearest clock leaf and scan chain. The interface datasheet, section 9,
gives what each revision changes at the ports and registers.

A fault found in the released RTL is mended in ``rtl/``. The base is then
laid out again, and the revisions' scripts edit that layout.

12.1 Revision eco1, class threshold
-----------------------------------

The plan gave ``LEARN_CTRL`` a 4-bit threshold, with 0 turning the filter off.
That contradicts the rule that a class at or above the threshold is dropped,
because every class reaches 0 (design review, finding 28). The revision gives
the threshold 5 bits, ``LEARN_CTRL[12:8]``, which hold 1 to 16. The reset value
is 16, which no 4-bit class reaches, so the revision behaves as the base after
reset. A write of 0 or of a value above 16 stores 16. A threshold of 0 would
drop every class, which clearing learn enable already does, and storing 0 as
16 keeps the filter off when software written for the base writes
``LEARN_CTRL`` with bits [12:8] at 0. Table 21 gives the rules that the
revision settles.

.. table:: Table 21. Class threshold rules

   =====================  =====================================================
   Item                   Rule
   =====================  =====================================================
   Drop condition in M1   learn enable clear, class bit set in the mask, or
                          class at or above the threshold
   Items filtered         misses from the port and software inserts, as by the
                          mask; a re-queued miss passed the filter when it
                          first entered M1 and is not filtered again
   Threshold change       acts on items that enter M1 after the WRITE has
                          executed; items that merged or allocated before, sit
                          in the check queue or the re-queue register, and the
                          inserts of allocated entries are not affected, and a
                          miss still in the skid buffer is judged when it
                          reaches M1
   Counter                MISS_DROP_CLASS, in the same cycle as a mask drop;
                          no counter is added
   Core reset             the threshold returns to 16
   =====================  =====================================================

The flops keep the value 16 as 0, so that the threshold needs 4 flops on the
clock gate of ``LEARN_CTRL``. The rest is the write clamp (4 gates), the compare
of the 4-bit class with the threshold, one term in the drop condition and the
5-bit read path. The layout edit on the base of run r18 (run r20) added 45
instances and removed 5, the filter synthesised alone to a 200 ps budget
taking 30 of them. The
compare starts from flops and runs beside the mask lookup, so the
merge-or-allocate loop gains one gate level at most.

12.2 Revision eco2, pinned flows never age
------------------------------------------

The age compare of ``fle_bank`` returns no pinned lane as expired. The sweep
read and the locked clear take the same compare, so the scanner neither
reports, locks nor clears a bucket for a pinned slot, and a locked clear or a
deferral leaves a pinned slot and its stamp as they are. The change is one
gate input per lane. The layout edit on the base of run r18 (run r20) added
78 instances and resized 50 over the four banks. The stamp of a pinned slot
may wrap, which is harmless because its age is not used.

Software changes a flow's pinned bit only with an INSERT that merges into the
flow's entry while the entry lives, and the replacement of section 6.3 writes
the slot with the new pinned bit and the current epoch under the inserter's
two locks. A pin or unpin can therefore not change a slot between the sweep
read and the locked clear unnoticed. When the inserter holds the bucket as
the scanner asks for its lock, the lock is refused and the bucket deferred,
and the next sweep reads the new word. When the scanner locks first, the
clear deletes the flow, which clears the entry's location, and the software
record inserts the flow again as a new flow. A pin that lands before the sweep
read leaves the flow unexpired. An unpinned flow ages from the stamp of the
unpinning INSERT.

A software INSERT of a flow whose entry has ended inserts it a second time
(interface datasheet, section 5.1). A flow that stays pinned after its entry
ends can therefore be neither unpinned nor aged, and leaves the table only
through a core reset. Software must budget the slots that it pins.

A bank whose every slot is pinned and expired costs the sweep its reads and
nothing else, so the sweep bound of section 11.3 holds. Table 22 gives the
directed cases of the two revisions and what they show on the base RTL.

.. table:: Table 22. Directed cases of the revisions

   ========  ====================  ====================================  ==============================  ========================
   Revision  Run                   Case                                  Revision RTL                    Base RTL
   ========  ====================  ====================================  ==============================  ========================
   eco1      ``test=coalesce``     one new flow of every class at the    each class at or above the      ``LEARN_CTRL`` reads
                                   reset value and after writes of 0,    threshold dropped and counted,  without the field,
                                   1, 15, 17 and 31, and at 8 with two   the others learned              classes 1 to 15 learned
                                   classes masked                                                        at 1
   eco1      ``test=coalesce``     software inserts of classes 7, 8 and  class 7 inserted, 2 drops       all three inserted
                                   15 at threshold 8
   eco1      ``test=coalesce``     entries allocated before a change to  inserted, and the re-queued     a later miss of the
                                   10, a miss re-queued before a change  miss learned                    class inserted
                                   to 12
   eco1      ``test=coalesce``     threshold 16 to 9 to 16 under one     new value from 1 cycle after    class 9 learned
                                   miss every 4 cycles                   the WRITE beat, both ways       throughout
   eco1      ``test=coalesce``     core reset with the threshold at 3    reads 16, every class learned   not reached, the run
                                                                                                         stops at 60 errors
   eco2      ``test=sweeps``       a pinned and an unpinned flow in one  only the unpinned flow          all six flows deleted,
                                   bucket, four pinned flows in another  deleted, no hold answer 1 in 5  17 hold answers 1
                                   queried every cycle, idle timeout 1   sweeps
   eco2      ``test=sweeps``       all 4,096 slots of bank 0 pinned and  no delete, no deferral,         pinned slots deleted,
                                   expired                               longest sweep 1,280 cycles      the run stops at 60
                                                                                                         errors
   eco2      ``test=expiry_race``  pin at 16 offsets from the sweep      pin before the read 2, between  every pinned flow
                                   read of the flow's row, unpin at the  read and clear 7, after the     deleted
                                   same offsets                          clear 7, each flow kept; every
                                                                         unpinned flow gone by the next
                                                                         sweep
   ========  ====================  ====================================  ==============================  ========================

The figures come from ``make eco1_bench`` and ``make eco2_bench``, and the
base column from ``make eco1_bench_base`` and ``make eco2_bench_base``, which
run each revision's testbench on the base RTL (patches of commits c9a8a18 and
b48578a). On the base RTL the revision's testbench also fails ``test=resets``
and ``test=random_ready`` of eco1, which read ``LEARN_CTRL`` back without the
field, and ``test=coalesce`` and ``test=sw_merge`` of eco2, whose sweeps
delete the flows that software inserted pinned. Every other run passes
there.

The sign-off command judges each revision with ``-D variant=eco1`` and
``-D variant=eco2``. Both mutant draws are the base's draw of the revised RTL
and hold no mutant in the lines that the revisions change. In run r20 each
caught 26 of 30 mutants over all modules (86.7%) and 19 of 20 in control
logic, with the survivors of run r18. Two deliberate faults in the revisions' RTL, kept in
``tests/cases/eco`` and run by ``make eco_cases``, are caught instead. A
threshold compare that drops only the classes above the threshold fails
``test=coalesce`` at threshold 1 (class 1 learned). A sweep read that ignores
the pinned bit, with the mask only in the locked clear, fails
``test=sweeps`` with 35 hold answers 1 for the bucket of four pinned flows
and 3,184 deferred buckets in the pinned bank. It also fails the drains of
``test=coalesce`` and ``test=sw_merge`` and an unpinned flow of
``test=expiry_race`` that went one sweep late.

13 Protocol model results
=========================

13.1 Models and results
-----------------------

The protocol of section 6.7 and the entry life of sections 6.1 to 6.3 are
model-checked in Murphi with four models, kept in ``model/murphi`` and run by
``make model`` outside CI. The message model (protocol.m) holds the engine,
the flow table and the lookup pipeline and exchanges registered messages
between them. The pipeline model (pipeline.m) runs the coalescing entries, key
checks, locks, bank read-modify-writes and the scanner cycle by cycle. The
window model (window.m) runs the M1 arbiter, M2, the check queue with its
compare stage, the re-queue register, the hold masks, the linger count with
its extension, stale entries, the allocation order, the key store with its
read and write ports and the flow locations, against an inserter that starts,
decides and commits in order. The start model (rewind.m) runs the inserter's
start steps, lock entries, response queues, decisions, kick chain and rewind.
In all four, one rule firing is one ``core_clk`` cycle. Table 23 gives the
results with rumur 2025.02.02 at 4 threads on commit 0d6a870, run beside a
sign-off run, so the times are upper bounds. The window model of that commit
is the one of the released RTL before the key-check fix, and the row with the
fix is the copy that the model now is. The window model stops at its first
error, and the number of states it explores before that depends on the
thread count (37,049 at 1 thread). The models were not run again on the
current RTL.

.. table:: Table 23. Model results

   =====================  ===============  =========  ===========  ========
   Model                  Result           States     Rules fired  Time (s)
   =====================  ===============  =========  ===========  ========
   protocol.m             no error found   4,602,630  20,831,340   171
   pipeline.m             no error found   612,254    3,271,565    54
   window.m               revival found    83,220     279,875      3
   window.m with the fix  no error found   7,365,590  30,845,734   213
   rewind.m               no error found   934,490    8,448,808    33
   =====================  ===============  =========  ===========  ========

Without the key-check fix the window model stops at a failed entry that a
software check revives in the cycle of its failure (section 13.5). With the
fix, which counts an entry that fails or ends its linger in the compare cycle
as ended, as the RTL now does (design review, finding 29), it finds no other
failure. Every model finished within the limit of 300 s on that commit. On a
machine loaded by a sign-off run and testbench builds, the message model had
explored about 2 million of its 4.6 million states after 198 s and was
stopped, so ``make model`` needs a machine that is not shared. The window model still lets a software insert be
dropped at a full window, which the RTL no longer does (section 6.1), and
none of the models counts deferrals or rewrites a deferred stamp. The start model reports three cover
points, a rewind (hit 1,264 times), a rewind with a response of the rewound
insert in a response queue (hit 488 times) and a chain step down to its last
eligible victim (hit 28,816 times).

Each model was seen to fail on a deliberately broken rule. Table 24 gives the
six variants of the first two models, which are kept as patches in
``tests/cases/murphi``. Table 25 gives those of the window and start models,
each a one-line change of a copy of the model that was run and not kept. The
window rows at lines 373 to 409 break the copy with the fix of section 13.5,
so that the revival does not hide them, and the row at line 482 breaks the
model itself. They were run at 1 thread. The start model's copies were made
of commit 10e47b4 and run at 2 threads.

.. table:: Table 24. Broken variants

   ================================  ==========================  ========================  =======
   Variant                           Broken rule                 Failure reported          States
   ================================  ==========================  ========================  =======
   protocol_release_at_accept        locks released when the     table differs from the    221
                                     last command is accepted,   shadow in an unlocked
                                     not ``apply_cycles`` later  bucket
   protocol_linger_short             ``linger_cycles`` 1         a flow held twice in the  86,040
                                     instead of 2                shadow
   pipeline_own_lock_blocks          victim whose other bucket   deadlock                  1,751
                                     is in the chain allowed,
                                     chain waits on its own
                                     lock
   pipeline_no_exclusion             M1 match ignores the        miss merged again into    481
                                     exclusion mask              an entry it failed
                                                                 against
   pipeline_unlocked_clear           sweep clears expired slots  table differs from the    500
                                     at its unlocked read        shadow in an unlocked
                                                                 bucket
   pipeline_requeue_outlives_entry   entry freed while a miss    a flow held twice in the  419,763
                                     of its tag is still         shadow
                                     re-queued
   ================================  ==========================  ========================  =======

.. table:: Table 25. Broken copies of the window and start models

   ==========  =====  ==============================  ===============================  =========
   Model       Line   Broken rule                     Failure reported                 States
   ==========  =====  ==============================  ===============================  =========
   rewind.m    587    the insert in LOCK0 or BACKOFF  count of inserts waiting to      169
                      not counted back at a rewind    start wrong
   rewind.m    290    no rewind                       deadlock                         4,037
   rewind.m    391    a start grant takes no lock     a started insert holds no lock   26
   rewind.m    262    a start grant with no free      lock granted with no free entry  2,666
                      entry
   rewind.m    405    response queues kept at a       unlock of a bucket not held,     408
                      rewind                          the restarted insert decided
                                                      on its stale responses
   rewind.m    259    start ignores the count of      none (section 13.7)              934,490
                      undecided inserts
   window.m    444    re-queue register's hold mask   entry freed while a pending      2,070,148
                      ignored                         miss of its key may need it
   window.m    832    no replacement in place         flow inserted at two locations   1,803,440
   window.m    510    a software write never makes    software insert neither in the   44,165
                      the entry stale                 table nor reported failed
   window.m    659    check queue room always set     check count out of range         2,092
   window.m    847    the decided bucket unlocked     bucket written without its       6,172
                      instead of the other            owner's lock
   window.m    797    shadow written in the other     table differs from the shadow    6,172
                      bucket                          in an unlocked slot
   window.m    256    location names key 1 always     an entry's location names        8,396
                                                      another flow
   window.m    374    a re-queued software insert     re-queued software insert        7,076
                      dropped after its wait          dropped
   window.m    384    the re-queue register drops     re-queued software insert        63,333
                      the software kind               merged without its record
   window.m    409    a software insert never         software insert allocated        58
                      matches an entry                beside a live entry of its flow
   window.m    482    software checks never re-queue  failed entry revived beside      37,033
                      at an ended entry               another entry of its flow
   window.m    373    a software insert enters M1     software insert allocated        43,819
                      while the one before is busy    beside a live entry of its flow
   ==========  =====  ==============================  ===============================  =========

13.2 What the models cover
--------------------------

The message model has 2 tables of 2 buckets with 1 slot, 3 flows that collide
so that one must move, 2 coalescing entries, 3 inserter lock entries, 1 scanner
lock, a 3-entry command queue and up to 2 lookups in flight, with ``hold_lead``,
``apply_cycles`` and ``linger_cycles`` of 2. The flow table applies each
accepted command at a free choice of cycle within ``apply_cycles`` and checks
it against its contents. The lookup pipeline queries, re-queries when held,
reads the table-1 bucket and then the table-0 bucket, and sends a hit or a
miss. The model checks that the table equals the shadow in every unlocked
bucket, that a lookup never misses a flow that was in the table at both of its
reads, that no flow is held twice or inserted twice, that every flow sits in
one of its own buckets, that a delete removes exactly the flow cleared under
the scanner lock, and that traffic stopped in any state drains without
deadlock.

The pipeline model has 2 tables of 2 buckets with 2 slots, two learned keys of
equal tag and equal buckets, and six flows already in the table that force
kicks, with ``kick_limit`` 2, 4 inserter lock entries and 1 scanner lock. It
contains the M1 decision with exclusion masks, a 2-deep check queue, the key
store's read port with inserter priority, the re-queue slot, the entry states,
the inserter with its kick chain, single-port banks and the scanner's locked
clear. It checks lock ownership of every bank write and clear, the table
against the shadow, the order of moves, inserts and deletes, the exclusion
rule, and the drain.

The window model has 2 entries, a 2-deep check queue, two keys of one tag and
one slot in each of a key's two buckets. The miss port offers a miss of a key
that is not in the table, or nothing, in every cycle. The host sends up to two
software inserts of the second key, each while that key is not in the table or
still has an entry. As in the RTL, one software insert at a time is past M1,
the re-queue register keeps the software kind, a re-queued software insert is
forced into M1 after its wait instead of being dropped, and a software check
against an entry that has ended without a flow location re-queues the insert.
Other owners may move that key's flow from ``b0`` to ``b1``, delete it, or fill
and empty its slots with other flows, in a cycle in which neither bucket is
locked. ``linger_cycles`` and ``apply_cycles`` are 1. The waits of the RTL are
scaled down, as Table 26 gives, with the linger extension kept longer than the
re-queue wait. The inserter pops as the RTL does and reads the record in the
cycle after the pop, before that cycle's key store write. It then takes both
locks and the flow's location, decides in place, ``b0``, ``b1`` or failed in
the next cycle, and writes and pushes in the cycle after, in start order. The
command port accepts at a free choice of cycle, and the flow table applies at
acceptance.

.. table:: Table 26. Waits of the window model

   ===============================  =====  =====
   Wait                             RTL    Model
   ===============================  =====  =====
   re-queued miss dropped after     64     2
   software insert forced after     64     2
   software re-queue forced after   64     2
   re-queue settle                  63     1
   linger extension                 127    2
   ===============================  =====  =====

The window model checks that a flow is never inserted at two locations, that a
software action is never replaced by an older one, that every software insert
ends in the table or in an INSERT_FAIL once traffic stops, that a re-queued
software insert is not dropped and keeps its kind, that a software insert never
allocates beside a live entry of its flow, that a free entry is never revived
beside another entry of its flow, that no lingering entry is freed while a
pending miss of its key has not been compared with it, that every bank write
and accepted command is made under its owner's lock, that the check queue never
overflows, that the table equals the shadow in every unlocked slot, and that an
entry's location names its own flow.

The start model has 3 insert contexts, 3 coalescing entries, 5 inserter lock
entries, ``kick_limit`` 2, response queues of 2 buckets and bucket reads of 2
cycles. The chain reads every bucket that it locks through the same read
pipeline, with priority over the start's read in that table, and checks the
bucket when the response returns. The first victim is taken from table 0, so
the chain's reads go to table 1 and then to table 0. Every insert has buckets
of its own, so locks conflict through the number of free entries and through
another owner, which may refuse any lock request. The lock table is kept as a
count of entries per owner, because only the number of free entries decides a
grant. Bucket contents are a free choice at the decision and at the chain's
check. With one lock entry more than a chain needs, an insert can start behind
a chain and queue its responses while the chain kicks, and the chain then
waits for an entry before its second kick, which rewinds that insert with its
responses queued. It checks that a decision uses the responses of its own
insert, that an insert starts only from an arrived record and is decided and
committed once, that the count of inserts waiting to start is exact after
every rewind, that a rewind drops only inserts that are started and
undecided, that every started insert holds its locks, that at most two started
inserts are undecided, that writes and pushes are made under the owner's
locks, that no lock with an accepted command is aborted, and that traffic
stopped in any state drains without deadlock.

13.3 Decisions taken into this specification
---------------------------------------------

The models fixed the points that the plan left open. Each is stated where the
rule belongs:

* the hold answer compares the lock table in the cycle after the query is
  registered and misses locks granted in that cycle (section 6.7, rule 7),
* ``hold_lead`` counts from the grant of the chain's last lock to the push
  into the command queue, and the command is offered one cycle later (rule 2),
* the flow table applies a command transferred at edge a by edge a +
  max(``apply_cycles``, 1), and the lock is released after that edge
  (rule 1),
* a held lookup queries again and never reads a held bucket (rule 7),
* ``linger_cycles`` counts from the cycle after the release of the entry's
  last lock, and the entry still matches in its last linger cycle (section
  6.2),
* an entry is not allocated again while a check against it is pending or a
  re-queued miss excludes it, also after a failed chain (section 6.1),
* a failed check holds the check queue head until the re-queue register is
  free (section 6.1),
* the hold must cover both bucket reads of a lookup, which happen in
  different cycles (the Balkhash-FLE integration notes, section 3).

In the message model the shortest ``linger_cycles`` is 2, and 1 fails. The
worst case found is a lookup compared in the cycle of the lock grant, so that
it does not see the lock, whose last read falls in the cycle of the insert's
latest apply. Its miss reaches M1 two cycles after the release. This is the
basis of the rule in the integration notes, section 3.

13.4 Counterexample that changed the design
-------------------------------------------

Writing the pipeline model showed that a flow could be inserted twice through
the re-queue path. Keys K1 and K2 share a tag, and K2's entry was allocated
first. A miss of K1 allocates its own entry and is inserted. A further K1 miss,
offered before that insert is applied, merges into K2's entry, the lowest
matching index, fails its key check and is re-queued with that entry excluded.
Port misses then hold M1 until K1's entry has been released, has lingered and
has been freed. The re-queued miss enters M1, matches nothing, allocates and
inserts K1 a second time. The variant pipeline_requeue_outlives_entry of Table
22 reproduces the failure. The linger extension of section 6.2 (commit
1cd412f) was the first fix in the RTL. The testbench later kept the second miss
of K1 behind two or more failing checks of another tag, so that it reached M1
more than 127 cycles after the extension began, and K1 was inserted twice in
29 of 60 trials of ``test=requeue_pair``. The hold masks of section 6.2 are the
fix, covered by ``test=requeue_pair`` and ``test=requeue_reuse``.

13.5 Counterexamples of the window model
----------------------------------------

The window model first described the RTL before design review findings 25 to
27 and found four ways for a flow to be inserted twice or for a software
insert to be lost. It now describes the released RTL and runs with every
check on. K1 and K2 share a tag below, and e0 and e1 are the two entries.

A failed entry is revived in the cycle of its failure. A miss of K2 allocates
e0 while both of K2's slots hold other flows, and the inserter reads e0's
record. A software insert of K2 merges into e0. Its key check compares in the
cycle in which the inserter reports that e0's chain failed, reads e0 as still
active and writes the software record, because the check of finding 25 takes
the entry's state before that cycle's failure. e0 is free in the next cycle,
where the write makes it stale and it waits again. A miss of K2 in M1 in that
cycle finds no active entry and allocates e1. Both entries insert K2, twice
once its slots have room (``failed entry revived beside another entry of its
flow``, after 37,049 states). The probe run ``test=sw_fail_race`` gives the
case at the ports. F's pair is full, a software INSERT of F is sent 0 to 47
cycles after F's miss, and misses of F follow in every cycle once the INSERT
has taken M1. On the released RTL F held two coalescing entries at once at
gap 14 and was reported failed 4 times, 3 at every other gap, so the run
fails (design review, finding 29). The double insert itself needs room after
the failure, which the run does not make. The RTL is not changed.

The same cycle is open when the entry's linger ends in the compare cycle and
its flow has been deleted. A first form of the fix, which counted only a
failure in the compare cycle, reached that case (commit 516fb72, 870,416
states), with the sweep's delete of K2 three cycles before a miss of K2 in the cycle after the check. In the RTL the
scanner's lock holds the lookups of K2 until ``apply_cycles`` after the DELETE
is accepted, which probably makes that miss too late, and the case was not
tried at the ports. A check that counts an entry which fails or ends its
linger in the compare cycle as ended re-queues the insert in both cases, and
it then merges into the new entry.

The four earlier cases, on the released rules:

* A re-queued software insert is no longer dropped. It is forced into M1
  after its wait (finding 27), and the check that it is never dropped did
  not fire.
* A re-queued software insert keeps its kind (finding 26), and the check that
  it is never compared as a miss did not fire.
* A failed entry revived by a late software check beside a new entry of its
  flow (finding 25) is cured by the re-queue of a check whose entry has ended
  without a location. The case above is the one cycle that the cure misses.
* A software insert that reaches M1 after its flow's entry has ended inserts
  the flow a second time, which the interface datasheet, section 5.1, gives
  as the outcome. The check was restated to that rule. A software insert that
  allocates while an entry holding its flow is active, also in the cycle of
  that entry's allocation write, is a fault (``software insert allocated
  beside a live entry of its flow``). One that allocates after every entry of
  its flow has ended, while the flow is in the table or on its way there, is
  the documented second insert, and the model takes it as not sent. The entry
  is judged in the cycle in which the insert enters M1, which the host does
  not see, so an insert sent while the entry lingers can still find it ended
  (356,283 states into the earlier search). The restated check did not fire.

With that fix, which the window model now has, no other failure was found in
7,365,590 states. The check that a software action is never replaced by
an older one did not fire, so the reverse order of two software inserts of
one flow (finding 26) was not found. A copy in which a software insert enters
M1 while the one before is still pending fails first on the check of a live
entry (Table 25), so the check of an older action has still not been seen to
fail.

13.6 What the models leave out
------------------------------

None of the models has the skid buffer, the hit queue and filter, more than
one scanner lock or deferral by a full delete queue, and none detects livelock
during a drain. The message model has chains of one kick only, and the
pipeline model has no lookup pipeline and reads a bank row in one cycle. The
window model has no kick chain, no key cache contents (a cache hit is a free
choice while the inserter holds the read port), no ``miss_ready`` fall, a
forced software insert, new or re-queued, that takes a cycle with no miss
offered, and its inserter has fixed one-cycle steps instead of the lock, read
and hold lead latencies. Its host sends software inserts of one key only, and
other owners
act on that key only. The start model has no bucket contents and no shared
buckets, so a lock is refused only by a free choice. Its chain goes from the
check straight to the next lock, without the eligibility and pick cycles of
the RTL, and the table of each move's bucket is fixed by the move's number.
With 3 contexts at most two inserts are behind a chain, so the count of
undecided inserts never binds (section 13.7).

13.7 Checks not confirmed
-------------------------

Some checks have not been seen to fail, so they are not known to bind:

* ``hold_lead`` one below the model's value did not fail, because the model
  inserter's own latency already separates the lock grant from the first
  apply. A binding check needs a longer lookup read gap than fitted the time
  budget, so the models do not fix ``hold_lead``.
* The reservation of 2 + ``kick_limit`` entries never bound, because the
  learned keys share their buckets and chains never overlap.
* ``linger_cycles`` one short fails only with 2 lookups in flight.
* Livelock during a drain is not detected, only a repeating state.
* In the start model, a start that ignores the count of undecided inserts
  did not fail (934,490 states, the same as the model). A third insert with
  reads in flight needs a chain that holds back the decisions and three
  inserts started behind it. A copy with 4 contexts, 4 coalescing entries and
  8 lock entries had not failed after 2,040,000 states at 2 threads when it
  was stopped, because the chain's locks go first and leave too few entries
  for a third pair. The response queue check and the limit of two undecided
  inserts are therefore not known to bind. At that size the limit first
  failed at 3,450 states on the model itself, because it counted the kicking
  chain's own insert, whose responses have left the queues. The limit no
  longer counts it.
* The window model's check that a software action is never replaced by an
  older one was not seen to fail, and neither were its checks of a released
  free entry and of a command accepted without its owner's lock.

13.8 Window model of revision eco1
----------------------------------

The class threshold of revision eco1 (section 12.1) is modelled by a patch to
the window model, ``eco/eco1/model.patch``, which ``make eco1`` applies to the
copy under ``build/eco1`` and ``make eco1_model`` runs. Key 1 has class 1
and key 2, the key that the host inserts, class 2. The threshold starts at the
reset value 16, which no class reaches. One WRITE, between any two cycles and
also while traffic stops, lowers it to 2, after which every miss and software
insert of key 2 that enters M1 is dropped there. As in the RTL, misses from
the port and software inserts are filtered, and re-queued items, software or
not, are not. The host sends one software insert instead of two, so that the
model fits its time limit, and the order of two software inserts is left to
the base model.

Besides the checks of the window model, the eco1 model checks that a
class-dropped item neither merges nor allocates, so that it leaves no check,
hold mask bit or entry behind, that no re-queued item is dropped by its class,
that every new item at or above the threshold is dropped, and that every
re-queued miss has passed a key check, allocated or been counted as dropped
by the time traffic stops. Table 27 gives the results at 1 thread (commit
db4e971), without and with the fix of section 13.5, which the base's window
model, and so the eco1 copy that ``make eco1_model`` runs, now has.

.. table:: Table 27. Results of the eco1 window model

   ==================  ===============  =========  ===========  ========
   Copy                Result           States     Rules fired  Time (s)
   ==================  ===============  =========  ===========  ========
   every check on      revival found    32,378     115,220      2
   with the fix        no error found   3,369,170  15,704,730   365
   ==================  ===============  =========  ===========  ========

At 4 threads on commit 0d6a870, beside a sign-off run, the copy without the
fix stopped at the revival after 17,694 states in 1 s, and the copy with it
found no error in 3,369,170 states in 91 s.

Each new check failed on a one-line change of the copy with the fix, run at 1
thread, as Table 28 gives. Line numbers are those of the window model of
the eco1 copy.

.. table:: Table 28. Broken copies of the eco1 window model

   =====  ==============================  ===============================  =========
   Line   Broken rule                     Failure reported                 States
   =====  ==============================  ===============================  =========
   438    a dropped item may merge or     class-dropped item merged or     78
          allocate                        allocated
   437    re-queued items filtered        re-queued item dropped by its    7,654
                                          class
   437    drop above the threshold only   item at the threshold passed     78
                                          the filter
   660    the re-queue register loses     re-queued miss neither learned   23,616
          every miss but software         nor counted
   =====  ==============================  ===============================  =========

With the fix no check fired, so in the model no class drop led to a flow
inserted twice, a software action replaced by an older one, or a re-queued
miss or software insert that was neither learned, reported nor counted.
Whether a re-queued miss of key 2 met the lowered threshold was not recorded
as a cover point.

13.9 Model of revision eco2
---------------------------

The revision is checked on the pipeline model with a patch kept in
``eco/eco2``, which ``make eco2`` applies to the copy under ``build/eco2`` and
``make eco2_model`` runs. Every slot, and every slot of the flow table, carries
a pinned bit, and a pinned slot is not expired. The sweep read and the locked
clear each take the pinned bit that they read, as the age compare of
``fle_bank`` does, so the clear judges a slot by its word under the lock. Key 6
starts pinned. A software INSERT of key 1, with the pinned bit set or clear,
can be written to key 1's entry while it lingers. The entry then waits again
at the end of the allocation order, and its insert finds the flow in ``b0`` or
``b1`` under both locks and replaces it in place with the new pinned bit and a
new stamp, by an INSERT to the flow's location. When the sweep has deleted the
flow meanwhile, the flow is inserted again as a new flow. After its unlocked
read the sweep may wait to request its lock for as long as an insert is in
progress or holds a lock, which stands for the other expired buckets of the row
that the RTL's scanner locks first. A pin can therefore land between the sweep
read and the locked clear, and the pinned slot can expire again before the
clear, as it does with a short idle timeout.

The model keeps every check of the pipeline model and adds these:

* no DELETE reaches a flow that the flow table holds pinned, so a slot pinned
  at the locked clear is neither cleared nor reported,
* a slot of the sweep mask that is unpinned and expired at the locked clear
  is cleared,
* the flow table equals the shadow in every unlocked bucket, pinned bits
  included,
* a delete removes exactly the flow cleared under the scanner lock.

With rumur 2025.02.02 at 4 threads (commit e6c835c) it found no error in
2,038,794 states and 10,163,031 rules fired, in 132 s, with at most 226 MB
for the build and the run, and again in 126 s on commit 0d6a870. Its cover
points were hit as follows: a slot pinned and expired again between the sweep
read and the locked clear 10,112 times, a pinned flow unpinned in place 10,396
times and a delete of key 1 40,094 times. Table 29 gives the broken copies, each
a one-line change of the patched model that was run at 2 threads and not
kept.

.. table:: Table 29. Broken copies of the eco2 model

   =====  ================================  ===============================  =======
   Line   Broken rule                       Failure reported                 States
   =====  ================================  ===============================  =======
   861    locked clear ignores the pinned   pinned flow deleted              590,791
          bit read under the lock
   861    locked clear keeps every slot of  unpinned expired slot kept at    498
          a bucket that holds a pinned      the locked clear
          slot
   659    in-place INSERT sent with pinned  flow table differs from the      276,159
          0                                 shadow in an unlocked bucket
   875    delete sent with the sweep        delete removed a flow other      575,204
          read's mask                       than the expired one
   216    pinned bit ignored at both reads  pinned flow deleted              242,591
          (the base rule)
   =====  ================================  ===============================  =======

The model does not pass the software INSERT through M1 and the key check, and
a FREE entry does not take a software record. Only key 1 is pinned and
unpinned by software. Hits, which refresh stamps and keep a slot from the
clear, are not modelled, and the sweep clears one bucket of a row.
