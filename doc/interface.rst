..
   ----------------------------------------------------------------------------
   interface.rst : ports, formats, registers and reset behaviour
   ----------------------------------------------------------------------------

=================================
Balkhash-FLE Interface Datasheet
=================================

1 Overview
==========

Balkhash-FLE learns new flows into a 16,384-flow exact-match flow table and
ages idle flows out of it. It receives table misses, hits and hold queries
from the lookup pipeline, sends insert, move and delete commands to the flow
table, and exchanges 64-bit packets with the host queues. This document gives
what is visible at the ports and registers. Internal structure is in the
Balkhash-FLE specification.

Every functional input is captured by a flop at its pin, and every output
leaves from a flop. A transfer on a valid/ready interface happens at a rising
edge of ``core_clk`` at which both valid and ready are 1. All times are in
``core_clk`` cycles unless stated otherwise.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in Table 1. ``K`` is the number of scan chains (the
parameter ``SCAN_CHAINS``).

.. table:: Table 1. Ports

   ===================  =====  =====  ========  =====================================
   Port                 Dir    Width  Edge      Function
   ===================  =====  =====  ========  =====================================
   core_clk             in     1      east      engine clock, 850 MHz
   ref_clk              in     1      east      reference clock, 100 MHz, asynchronous
   core_rst_n           in     1      east      engine reset, active low
   ref_rst_n            in     1      east      reference reset, active low
   miss_valid           in     1      west      miss offered
   miss_data            in     240    west      miss record (section 3.1)
   miss_ready           out    1      west      miss accepted when valid
   hit_valid            in     1      west      hit offered, no ready
   hit_flow             in     14     west      flow index of the hit
   hold_q_valid         in     1      west      hold query offered, no ready
   hold_q_bucket0       in     11     west      table-0 bucket of the query
   hold_q_bucket1       in     11     west      table-1 bucket of the query
   hold_a_valid         out    1      west      hold answer valid
   hold_a_hold          out    1      west      1 when the lookup must hold
   cmd_valid            out    1      north     command offered
   cmd_data             out    224    north     command (section 4)
   cmd_ready            in     1      north     command accepted when valid
   host_in_valid        in     1      south     host beat offered
   host_in_last         in     1      south     last beat of a packet
   host_in_data         in     64     south     beat data
   host_in_ready        out    1      south     beat accepted when valid
   host_out_valid       out    1      south     engine beat offered
   host_out_last        out    1      south     last beat of a packet
   host_out_data        out    64     south     beat data
   host_out_ready       in     1      south     beat accepted when valid
   scan_en              in     1      east      scan shift enable
   scan_mode            in     1      east      scan mode, resets from pins
   scan_in              in     K      east      scan chain inputs
   scan_out             out    K      east      scan chain outputs
   ===================  =====  =====  ========  =====================================

In functional operation ``scan_en`` and ``scan_mode`` are 0.

2.2 Flow and bucket numbering
-----------------------------

A flow index (``hit_flow`` and the locations in commands) is
{table, bucket[10:0], slot[1:0]}, 14 bits, with the table in the top bit. A
bucket number in a delete command or a report is {table, bucket[10:0]},
12 bits. Each of the two tables has 2,048 buckets of four slots.

The table-1 bucket of a flow is ``b1 = b0 ^ fold11(signature)``, where
``fold11(s) = s[10:0] ^ {8'b0, s[13:11]}``. The lookup pipeline and the engine
must use the same function.

2.3 Output values while valid is low
------------------------------------

Each output that a valid qualifies has a defined value in the cycles in which
that valid is low, given in Table 1a. The output flops are loaded only with a
word that is offered, so a bundle holds the last word it offered. A core reset
loads the reset values of Table 1a from the second rising edge after the reset
takes effect until the engine offers its first word, which is the same value.
``miss_ready``, ``host_in_ready`` and the valids themselves are meaningful in
every cycle. An offered word stays at the port, with its valid high, until it
is transferred or a core reset takes effect.

.. table:: Table 1a. Outputs while their valid is low

   ==============  ==============  ==============================  ===============================
   Output          Qualified by    Value while valid is low        Value in a core reset
   ==============  ==============  ==============================  ===============================
   hold_a_hold     hold_a_valid    0                               0
   cmd_data        cmd_valid       last command offered            DELETE of bucket 0, mask 1111
   host_out_data   host_out_valid  last beat offered               first RESYNC beat (0x84 in
                                                                   [63:56], all else 0)
   host_out_last   host_out_valid  last beat's value               0
   ==============  ==============  ==============================  ===============================

In the cycle that starts at the edge at which a core reset takes effect, all
four outputs are undefined, and ``hold_a_hold`` can carry the answer that the
fall of ``hold_a_valid`` withheld. ``cmd_data``, ``host_out_data`` and
``host_out_last`` are also undefined in the next cycle, in which they are
loaded from the state before the reset. At power-up they are undefined until
the reset values apply.

3 Lookup pipeline interface (west)
==================================

3.1 Misses
----------

A miss carries the record of Table 2. The key is compared and sent north in
full. The tag and signature are hashes that the lookup pipeline computes and
the engine uses as given.

.. table:: Table 2. Miss record ``miss_data``

   ============  ========  ==================================================
   Bits          Field     Use
   ============  ========  ==================================================
   [159:0]       key       flow key, sent north in the insert command
   [191:160]     action    flow action, sent north in the insert command
   [195:192]     class     traffic class, checked by the learn filter
   [206:196]     b0        table-0 bucket
   [220:207]     sig       14-bit signature kept in the bucket shadow
   [239:221]     tag       19-bit coalescing tag
   ============  ========  ==================================================

``miss_ready`` is high whenever the engine is out of reset and initialised
(section 7). A full coalescing window does not lower it: a miss that finds no
entry is dropped and counted. One miss is accepted per cycle. ``miss_ready``
falls for a cycle only when a software insert takes the coalescing stage over
a stream of misses with no idle cycle. It does so after waiting 64 cycles, new
or offered again after a failed key check, and, once it has found no entry,
also in the cycle after an entry is freed.

Each accepted miss has exactly one of the outcomes of Table 3, in the cycle
after it is registered. Revision eco1 adds a class threshold to the class
drop (section 9.1).

.. table:: Table 3. Miss outcomes

   ===============  ===============================================  =================
   Outcome          Condition                                        Counter
   ===============  ===============================================  =================
   class drop       learning disabled, or class bit set in the mask  MISS_DROP_CLASS
   merge            an entry with the same tag that the miss has     MISS_MERGED
                    not already failed against
   allocate         no match, a free entry exists                    MISS_ALLOCATED
   full drop        no match, no free entry                          MISS_DROP_FULL
   ===============  ===============================================  =================

A merged miss is then compared with the full key of its entry. If the keys
differ (two flows share a tag), the miss is counted in CHECK_MISMATCH and
offered again, excluding every entry that it has failed against. A re-queued
miss is offered only in a cycle with no new miss, and is dropped and counted
in MISS_DROP_REQUEUE after waiting 64 cycles. A re-queued software insert is
not dropped and takes a cycle after waiting 64 cycles. A miss that matches
but finds the check queue full is counted in MISS_DROP_FULL and not in
MISS_MERGED. While a re-queued software insert waits, the queue
counts as full for other merges at 7 of its 8 checks. Key checks have no
guaranteed rate.

An allocated entry leads to exactly one insert attempt for its key, and to one
more for each software insert that changes the flow after that attempt has
taken the entry's record (section 5.1). An entry stays matchable while it
waits, while it is inserted, and for ``LINGER_CYCLES`` cycles with
``miss_ready`` high after the flow table has applied its commands, so that a
miss of the same flow still inside the lookup pipeline merges instead of
inserting the flow twice. The integration notes give the value that covers the
lookup pipeline. A miss transferred up to ``LINGER_CYCLES`` + ``APPLY_CYCLES``
+ 2 cycles after the transfer of its flow's INSERT, with ``miss_ready`` high,
merges. One transferred later allocates. An entry whose linger ends while a
miss is waiting to be
offered again, or within 63 cycles after one was offered again, stays
matchable once for a further 127 cycles. An entry also stays matchable while a
miss of its tag that has not been compared with it is still being checked or
waiting to be offered again.

3.2 Hits
--------

A hit (``hit_valid``, ``hit_flow``) records that a flow was used. The engine
writes the current epoch into the flow's stamp. Hits have no ready. A hit to a
flow that was stamped in the current epoch needs no write and is absorbed. A
hit that finds its bank's hit queue full is dropped and counted in HIT_DROPS.
Hits to several rows of one bank are merged in that queue, one stamp write
per row. Section 8 gives the rates and the case that the stamp banks cannot
carry.

3.3 Hold query and answer
-------------------------

A hold query names the two candidate buckets of a lookup. The answer
``hold_a_hold`` is 1 when either bucket is locked by an insert, a move chain
or an expiry delete in progress, in which case the lookup pipeline must hold
the query until the flow table has applied the change. ``hold_a_valid`` rises
exactly two cycles after the cycle in which the query was registered, which
is three rising edges after the query is presented at the pins. Every query is
answered, one answer per query, in order, with no gap, except across a core
reset. From the end of a core reset until ``APPLY_CYCLES`` cycles after the
flow table accepted the last flush DELETE (section 7.1), every answer is hold.

A query is answered only when the core reset is not asserted at any edge from
the one that registers the query to the one that sends the answer. A query
registered up to two edges before the reset asserts, or while the engine is in
reset, gets no answer. A query registered at the edge at which the reset ends
may get no answer. The lookup pipeline must take a missing answer as hold
and present the query again. It needs no ready for this, because the answer
is due at a fixed edge.

A bucket is locked at least ``HOLD_LEAD`` cycles before its first command is
offered north, and stays locked until the flow table has applied the last
command for it, by the bound of section 4. A lock can also end without any
command for its bucket, when an insert leaves that bucket unchanged, gives up
its locks to start again later or fails, and when the scan finds nothing left
to clear under its lock.

4 Flow table interface (north)
==============================

Each command is one 224-bit word. The opcode is in bits [223:221]. The
formats are given in Table 4. Unused bits are 0.

.. table:: Table 4. Commands ``cmd_data``

   ========  ======  ===========================================================
   Command   Opcode  Fields
   ========  ======  ===========================================================
   INSERT    1       [220:207] location, [206] pinned, [205:192] signature,
                     [191:160] action, [159:0] key
   MOVE      2       [220:207] from location, [206:193] to location
   DELETE    3       [220:209] bucket, [208:205] slot mask (bit s = slot s)
   ========  ======  ===========================================================

The flow table must apply each accepted command in the order accepted. A
command transferred at edge a must be applied by edge a + max(``APPLY_CYCLES``,
1), so ``APPLY_CYCLES`` 0 gives the flow table one cycle, as 1 does. The value
in force at edge a counts, so a write of LOCK_TIMING changes the time of the
commands transferred after it only. A MOVE
copies the flow at the from location to
the to location and empties the from location. A DELETE empties every slot of
its mask. An INSERT to a location that holds a flow replaces that flow. The
engine sends one only for the same flow, with the same key, to change its
action and pinned bit.

When both candidate buckets of a new flow are full, the engine moves flows out
of the way (a kick chain). The chain's commands leave as one uninterrupted
sequence, the move into the free slot first and the new flow's INSERT last, so
that every flow is at all times in one of its two buckets. A chain has at most
``KICK_LIMIT`` moves. A chain that cannot complete sends nothing and reports
the flow to the host (INSERT_FAIL).

The idle scan sends one DELETE for each bucket with expired slots, only after
the engine has cleared those slots, and reports them to the host (EXPIRED).

5 Host interface (south)
========================

5.1 Packets from the host
-------------------------

A packet is one or more 64-bit beats, the last one marked by
``host_in_last``. The beats of a packet may have idle cycles between them. Its
type is in bits [63:56] of the first beat. The packets
are given in Table 5.

.. table:: Table 5. Host-to-engine packets

   ======  ======  =====  ==================================================
   Type    Name    Beats  Fields
   ======  ======  =====  ==================================================
   0x00    NOP     1      none
   0x01    WRITE   1      [55:48] register address, [31:0] data
   0x02    READ    1      [55:48] register address
   0x03    INSERT  4      beat 0: [48] pinned, [47:0] record[239:192];
                          beat 1: record[191:128]; beat 2: record[127:64];
                          beat 3: record[63:0]
   ======  ======  =====  ==================================================

A packet of another type, or of the wrong length, is discarded up to its last
beat and counted in HOST_ERRORS. Packets are executed in arrival order. A READ
executes in the cycle after its beat is transferred, unless an earlier packet
still waits or the READ_DATA of the READ before it has not yet been loaded into
``host_out``. Until it has been, the READ and every packet behind it wait, and
``host_in_ready`` falls while the engine's two-beat input buffer cannot take
more. A WRITE takes effect before any later packet is executed. A READ
returns the
register's value at the cycle it executes, after every earlier WRITE.

A software INSERT is treated as a miss with the given record, except that it
is never dropped for waiting or for a full window, also when it is offered
again after a failed key check, and it carries a pinned bit. An INSERT that
finds no free entry, or no room for its key check, waits and is offered again,
and is not counted in MISS_DROP_FULL. It waits for a cycle with no miss offered,
or takes one after 64 cycles. The engine merges one software INSERT at a time,
so an INSERT also waits until the one before has allocated a coalescing entry
or written its record there. Two INSERTs of one flow therefore take effect in
the order they were sent, and the later action and pinned bit stay. While an
INSERT waits, ``host_in_ready`` can fall and the packets behind it wait too. A
software INSERT meets the class filter, and the eco1 threshold, when it enters
the coalescing stage, which can be after later packets have executed.

A software INSERT of a flow that the engine is still learning, from a miss or
an earlier INSERT, merges into that flow's coalescing entry and replaces its
action and pinned bit. The entry lives until ``LINGER_CYCLES`` after the flow
table has applied the flow's commands (section 3.1). If the flow's INSERT has
already been sent, the engine sends a second INSERT to the flow's current
location with the new action and pinned bit, and sets the flow's stamp to the
current epoch. If the flow has left the table meanwhile, it is inserted
again. If the earlier insert fails, its INSERT_FAIL is sent and the insert is
tried once more with the software record, from a new entry when the INSERT
reaches the flow's entry in the cycle of the failure or later. The engine
does not look up the flow table, so a software INSERT of a flow whose entry
has ended inserts it a second time.

5.2 Packets to the host
-----------------------

The engine sends the packets of Table 6. A packet's beats are sent in
consecutive transfers and packets are never interleaved. Unused bits are 0.

.. table:: Table 6. Engine-to-host packets

   ======  ============  =====  =============================================
   Type    Name          Beats  Fields
   ======  ============  =====  =============================================
   0x80    RESET_NOTICE  1      none; the first packet after a core reset
   0x81    READ_DATA     1      [55:48] register address, [31:0] data
   0x82    EXPIRED       1      [55:44] bucket, [43:40] slot mask,
                                [39:32] epoch when queued
   0x83    INSERT_FAIL   4      as the INSERT packet: pinned and record
   0x84    RESYNC        4      none, every other bit 0; sent after a core
                                reset, ahead of RESET_NOTICE
   ======  ============  =====  =============================================

The host frames packets by ``host_out_last`` alone and must discard a packet
whose number of beats differs from that of its type in Table 6. A RESYNC
packet carries nothing and is ignored.

READ_DATA packets leave in the order of their READ packets. An EXPIRED report
carries the epoch at which the scan queued it. The report queue holds 4
reports besides the one in the output register, so 5 reports can wait for
``host_out_ready``. A sixth that finds the queue full is dropped and counted in
REPORT_DROPS, so that the scan never waits for the host. RESET_NOTICE,
READ_DATA and INSERT_FAIL are never dropped: they wait for ``host_out_ready``.
When several packets are ready, RESYNC and RESET_NOTICE go first, then
READ_DATA, then INSERT_FAIL, then EXPIRED. A packet once started is sent whole.

A failed insert's report enters the INSERT_FAIL queue once every earlier
insert has queued its commands or its report, so the inserts behind it go on
while the report waits for ``host_out_ready``. The queue holds 2 reports, the
one being sent included. A report leaves it when its fourth beat is loaded
into the output register. A failed insert that finds the queue full waits, and
the inserts behind it wait too, until the oldest report leaves, which takes at
most 4 transfers at ``host_out`` besides those of RESYNC, RESET_NOTICE and
READ_DATA. Its report enters the queue in the next cycle.

6 Registers
===========

6.1 Register map
----------------

Registers are 32 bits wide and are reached with WRITE and READ packets.
Table 7 gives the base, and section 9.1 the field that revision eco1 adds. A
write to a read-only or unused address is ignored. A clamp acts on the bits
of its field only, so that writing 16 to KICK_LIMIT stores 0. A read of an unused
address returns 0. Table 7 gives the map. Fields not shown read 0.

.. table:: Table 7. Registers

   =======  ============  ====  ===============  ======================================
   Address  Name          Type  Reset            Fields
   =======  ============  ====  ===============  ======================================
   0x00     ID            RO    0x464C4501       engine identifier
   0x01     LEARN_CTRL    RW    0x00000001       [0] learn enable; [31:16] class mask,
                                                 bit c drops class c
   0x02     KICK_LIMIT    RW    8                [3:0] moves per chain, 0 to 10;
                                                 a larger field value is stored
                                                 as 10
   0x03     IDLE_TIMEOUT  RW    64               [6:0] epochs, 1 to 127;
                                                 0 is stored as 1
   0x04     EPOCH_US      RW    1000             [15:0] microseconds per epoch;
                                                 0 is stored as 1
   0x05     LINGER        RW    16               [7:0] linger cycles
   0x06     LOCK_TIMING   RW    0x00000408       [4:0] hold_lead, 0 to 16, larger
                                                 stored as 16; [10:8] apply_cycles,
                                                 0 to 4, larger stored as 4
   0x07     SCAN_CTRL     RW    1                [0] sweep enable
   0x08     EPOCH         RO    0                [7:0] current epoch
   0x09     SWEEP_CYCLES  RO    0                [10:0] length of the last sweep,
                                                 modulo 2,048; [15:11] read 0
   0x10+i   counter i     RO    0                [31:0] event count, wraps
   =======  ============  ====  ===============  ======================================

6.2 Counters
------------

Each counter of Table 8 counts events since the last core reset. A counter
read returns the count at the cycle the READ executes.

.. table:: Table 8. Counters

   ===  ===================  ===================================================
   i    Name                 Event
   ===  ===================  ===================================================
   0    MISS_ACCEPTED        miss transferred at the port
   1    MISS_MERGED          miss or software insert merged into an entry
   2    MISS_ALLOCATED       entry allocated
   3    MISS_DROP_FULL       miss dropped, no free entry or check queue full
   4    MISS_DROP_CLASS      learning disabled or class masked
   5    MISS_DROP_REQUEUE    re-queued miss waited 64 cycles
   6    CHECK_MISMATCH       item re-queued, its key check failed or its
                             entry ended without its flow (software insert)
   7    INSERT_DONE          INSERT command queued (chain completed)
   8    INSERT_FAILED        chain failed, INSERT_FAIL report queued
   9    MOVES                MOVE command queued
   10   HIT_DROPS            hit dropped, hit queue full
   11   SCAN_DEFERRED        expired bucket left for the next sweep
   12   EXPIRED              DELETE queued by the scan
   13   REPORT_DROPS         EXPIRED report dropped, report queue full
   14   SWEEPS               last row of a sweep read; the sweep's last
                             DELETEs and EXPIRED reports follow by about
                             25 cycles
   15   HOST_ERRORS          malformed or unknown host packet
   ===  ===================  ===================================================

6.3 Epochs and ageing
---------------------

The engine counts microseconds of ``ref_clk`` and advances the 8-bit epoch
every ``EPOCH_US`` microseconds. A write of ``EPOCH_US`` acts from the next
microsecond tick. An epoch that has already counted the new value or more ends
at that tick. Each advance starts a sweep when sweep enable is set and no sweep
is running. Clearing sweep enable stops no sweep that has started. The sweep
runs to its end and counts in SWEEPS. A sweep visits every bucket and takes
at most 2,048 cycles. A valid slot whose age, the current epoch minus its
stamp modulo 256, is at least ``IDLE_TIMEOUT`` is expired. In revision eco2 a
pinned slot never expires (section 9.2). The sweep clears
expired slots, sends one DELETE per bucket and one EXPIRED report. A bucket
that it cannot lock, or whose delete cannot be queued, is counted in
SCAN_DEFERRED and visited again by the next sweep. A deferred slot's stamp is
set to the expiry boundary at the latest by the first sweep that finds its age
at 128 or more, so that its age does not wrap.

An inserted flow gets the current epoch as its stamp. A moved flow keeps its
stamp. A hit sets the stamp to the current epoch. A hit to a moved flow's old
location sets the moved flow's stamp when it arrives before ``APPLY_CYCLES``
cycles (the value under which that command was accepted) after the flow table
accepted the command of the kick chain that fills that location.

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` low resets every register of the ``core_clk`` domain to the
values of Table 7, empties every queue and entry, and clears the counters.
The pin is synchronised inside the block for assertion as well as release.
The reset takes effect at the second rising edge of ``core_clk`` after the pin
falls and ends at the second rising edge after it rises, or one edge later
when the pin changes inside the setup window of the first synchroniser flop.
``core_rst_n`` must stay low for at least 3 ``core_clk`` cycles with
``core_clk`` running. A shorter pulse can be missed.

The handshake outputs ``miss_ready``, ``host_in_ready``, ``cmd_valid``,
``host_out_valid`` and ``hold_a_valid`` fall, from a register, at the edge at
which the reset takes effect and stay 0 until it ends, so no transfer happens
while the engine is in reset. Transfers at the edges between the fall of the
pin and that edge complete at the ports, and the engine loses what they
brought in: such a miss or host beat is discarded, a command taken by the flow
table is undone by the flush below, and a packet to the host can be cut
before RESET_NOTICE. At power-up the handshake outputs are undefined until
``core_rst_n`` has been low for two rising edges of ``core_clk``, and must be
ignored until then.

After the reset ends, the engine clears its bucket shadow and stamps and
sends one DELETE with mask 1111 for each of the 4,096 buckets, in bucket
order, so that the flow table matches the empty shadow without being reset
itself. Until both are complete, ``miss_ready`` is 0 and hits are ignored.
The DELETEs count as complete once the last one is offered, so ``miss_ready``
can rise while it still waits for ``cmd_ready``. Hold queries are answered
from the end of the reset with hold until ``APPLY_CYCLES`` cycles after the
flow table accepted the last flush DELETE (section 3.3). The first miss can be
accepted no later than 4,200 cycles after the reset ends when ``cmd_ready`` is
held high. The epoch restarts at 0 and advances after ``EPOCH_US`` microsecond
ticks, the first of which comes within 1 us of the reset's end.

``host_in_ready`` rises, and the first RESYNC beat is offered, one cycle after
the reset ends. RESET_NOTICE follows the RESYNC packet on ``host_out``. The
host is not
reset with the core and may hold the first one to three beats of a packet
that the reset cut. The last beat of RESYNC ends that packet with
five beats or more, a length that no packet has, so the host discards it and
receives RESET_NOTICE as a packet of its own. A host that was idle at the
reset receives a complete RESYNC packet and ignores it.

The engine discards ``host_in`` beats up to and including the first beat with
``host_in_last``, so that a packet cut by the reset is not parsed. The host
answers the notice with one NOP packet, which ends the discard if no packet
was cut. Packets that the host sent between the reset and the notice may be
lost and must be sent again.

7.2 Reference reset
-------------------

``ref_rst_n`` is synchronised to ``ref_clk`` like the core reset and must stay
low for at least 3 ``ref_clk`` cycles (30 ns) with ``ref_clk`` running. Held
low alone, it stops the microsecond tick and restarts the tick count.
The core keeps its state and epoch, and counts at most one extra tick when
the count restarts. The core reset alone does not touch the ``ref_clk``
domain.

8 Throughput
============

Table 9 gives the rates that the engine sustains.

.. table:: Table 9. Throughput

   =====================================  ======================================
   Traffic                                Rate
   =====================================  ======================================
   misses                                 one per cycle, no gap
   hits                                   one per cycle, one bank every second
                                          cycle, no drop while no sweep or
                                          insert uses that bank
   inserts into buckets with room         one per 4 cycles on average
   full sweep of 16,384 slots             2,048 cycles at most
   hold answer                            3 cycles after the query, exactly
   =====================================  ======================================

Room inserts into a bucket that an earlier insert still holds wait for its
release, about ``hold_lead`` + ``apply_cycles`` cycles, so the rate is that of
inserts into different buckets.

Each hit to a flow not yet stamped in the current epoch costs a read and a
write of a single-port stamp macro, so distinct flows hitting one bank every
second cycle fill that macro alone. Every sweep or insert that uses the bank
then displaces hit updates, which are dropped and counted in ``HIT_DROPS``.
A sweep alone displaces about 100 of them: a directed trial outside the
testbench, with 6,807 hits to 1,017 flows in bank 0 over 8 epochs of 2 us
and a sweep in each, dropped 708, and none with the sweep held off. Hits that
repeat flows already stamped in the epoch are absorbed by the bank's filter
and are not dropped. The drop rate measured with inserts, and the bound that
the testbench asserts on each rate of Table 9, are given in the Balkhash-FLE
specification, section 11.

9 Revisions
===========

The engine is built in revisions from one design: the base, eco1 and eco2.
Each revision differs from the base only as this section gives, and neither
contains the other's change.

9.1 Revision eco1, class threshold
----------------------------------

Revision eco1 adds a class threshold to ``LEARN_CTRL``. A miss whose class is
at or above the threshold is dropped like a miss of a masked class. Table 10
gives the register of this revision.

.. table:: Table 10. LEARN_CTRL in revision eco1

   =======  ==========  ====  ==========  ===========================================
   Address  Name        Type  Reset       Fields
   =======  ==========  ====  ==========  ===========================================
   0x01     LEARN_CTRL  RW    0x00001001  [0] learn enable; [12:8] class threshold,
                                          1 to 16, 0 and values above 16 stored as
                                          16; [31:16] class mask, bit c drops class c
   =======  ==========  ====  ==========  ===========================================

At the reset value of 16 no class reaches the threshold, so the revision
behaves as the base until software lowers it. A write of 0 to the field also
stores 16, so that a ``LEARN_CTRL`` write in the format of the base, with bits
[12:8] at 0, leaves the filter off. Every class can still be dropped by
clearing learn enable. A core reset returns the field to 16.

Table 11 gives the outcome that replaces the class drop of Table 3.

.. table:: Table 11. Class drop in revision eco1

   ===========  ===================================================  ===============
   Outcome      Condition                                            Counter
   ===========  ===================================================  ===============
   class drop   learning disabled, class bit set in the mask, or     MISS_DROP_CLASS
                class at or above the threshold
   ===========  ===================================================  ===============

The threshold acts where the mask acts. It filters misses from the port and
software INSERTs, and it does not filter a miss that is offered again after a
failed key check, because that miss passed the filter when it was first
offered. A WRITE that changes the threshold acts on misses and software
INSERTs that reach the coalescing stage after it has executed. A miss that was
accepted at the port before the WRITE beat was transferred is judged with the
old value, and one accepted more than 8 cycles after the WRITE has executed
(section 5.1) with the new value.
Misses that have already merged or allocated an entry, are being checked or
wait to be offered again are not dropped by a later change, and an entry that
was allocated before the change still leads to its insert.

9.2 Revision eco2, pinned flows never age
-----------------------------------------

In revision eco2 a pinned slot is never expired, whatever its age. The sweep
neither deletes nor reports it, does not count it in SCAN_DEFERRED and does
not lock its bucket for it, so a bucket whose expired slots are all pinned is
never held because of the sweep. Every other slot ages as in section 6.3, and
the sweep still takes at most 2,048 cycles.

Software sets or clears the pinned bit of a flow only with an INSERT that
merges into the flow's entry while the entry lives (section 5.1), and that
INSERT also sets the stamp to the current epoch. An unpinned flow therefore
ages from the stamp of that INSERT. A software INSERT of a flow whose entry has
ended inserts it a second time, so a flow that stays pinned after its entry
has ended leaves the table only through a core reset. Software must budget the
slots that it pins.
