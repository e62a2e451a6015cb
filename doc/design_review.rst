..
   ----------------------------------------------------------------------------
   design_review.rst : faults found in the plan and their fixes
   ----------------------------------------------------------------------------

=============================
Balkhash-FLE Design Review
=============================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Table 1 gives every
fault that was shown with a failing case, the fix that the Balkhash-FLE
specification now carries and the bench run or flow run that covers it.
Findings 14 to 17 came later, from the testbench and the protocol models,
findings 18 to 24 from a second review of the plan after RTL freeze,
findings 25 to 27 from a review of the specification against the requirements
after those fixes, finding 28 from the review of the late changes, and
finding 29 from the window model of the protocol once it described the fixed
RTL, and finding 30 from a directed bench case written for a surviving
mutant. Each of them is kept in the same way. No requirement was relaxed.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 3 30 7 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A flow whose key shares another flow's 19-bit tag merges into that
       entry, fails its key check and is re-queued into the same entry again,
       so the loop holds the entry and starves the miss port.
     - high
     - A re-queued miss carries a ``WINDOW``-bit mask of the entries it failed
       against, which M1 ignores. Entries may share a tag. Re-queued misses
       use idle M1 cycles and are dropped after 64 cycles.
     - ``test=coalesce`` (two keys of one tag, missing every 4 cycles and
       every cycle), Murphi model pipeline.m
   * - 2
     - A miss of a flow that read its buckets before the insert was applied
       reaches the port after the entry was freed and inserts the flow a
       second time (lookup latency 6, ``apply_cycles`` 4).
     - high
     - The entry lingers for ``linger_cycles`` cycles with ``miss_ready`` high
       after its locks are released, and the integration notes give the value
       that covers the lookup pipeline. A full window drops misses instead of
       back-pressuring them (finding 11).
     - ``test=linger`` at the bound, ``test=linger_over`` past the bound,
       where double inserts must appear until LINGER is raised, Murphi
       model protocol.m
   * - 3
     - A kick chain whose victim's other bucket is already in the chain either
       waits forever on its own lock or plans from a stale word and moves the
       wrong flow.
     - high
     - Locks carry their owner and never block it. A chain picks no victim
       whose other bucket is already in the chain and no slot already planned,
       reads through its own planned changes, and fails as at ``kick_limit``
       when no victim is left.
     - ``test=kicks`` (a pair with no victim outside the chain, a victim
       whose other bucket is in the chain), Murphi model pipeline.m
   * - 4
     - A scanner delete queued behind others reaches the flow table after an
       insert into the slot it cleared, so the new flow is deleted while the
       shadow still holds it.
     - high
     - The sweep reads without locks. For a bucket with an expired slot it
       takes one of four scanner locks, the bank repeats the read-modify-write
       under it and clears only slots still valid and expired, and only then
       is the delete queued.
     - ``test=expiry_race``, ``test=workload``, Murphi models protocol.m
       and pipeline.m
   * - 5
     - Distinct flows hitting one stamp bank every second cycle fill the
       single-port macro alone with a read and a write each, so inserts and
       the sweep push the demand past the macro and hits are dropped.
     - high
     - Partly fixed by separate shadow and stamp arbiters, a filter of flows
       stamped this epoch, a row-merging hit queue, skipped writes, hits
       applied inside insert and scanner accesses, the scanner forced only
       once in 6 cycles and a counted drop. The distinct-flow case still
       exceeds the macro, and the specification states it with its drop rate.
       A sweep alone, with no inserts, displaces about 100 hit updates of
       distinct flows per sweep (a directed trial, given in the interface
       datasheet, section 8).
     - ``test=stamps`` (19.1% of distinct-flow hits dropped, bench at
       6a4c46f), ``test=workload``
   * - 6
     - A core reset in mid-traffic lets a beat transfer at the resetting edge,
       parses the rest of a cut host packet as a header and leaves stale
       commands behind clock gates that go north to a flow table that the
       cleared shadow calls empty.
     - high
     - Handshake outputs are cleared in the cycle that the reset is asserted,
       and every clock gate's enable includes the reset. After the reset the
       engine clears its macros, deletes all 4,096 buckets, discards
       ``host_in`` beats up to the first last beat and sends RESYNC and
       RESET_NOTICE first (finding 24).
     - ``test=resets`` (core reset during a miss handshake, a host_in
       packet and a host_out packet, and the reference reset alone)
   * - 7
     - Key checks and insert record reads share the key store's one read
       port, and with a slot reserved for the inserter the checks get 0.75
       reads per cycle against 0.9 needed at 90% merges.
     - high
     - Checks look first in a 4-entry cache of keys read before, and the
       inserter has priority on the port instead of a reserved slot.
     - ``test=workload`` (one miss per cycle, 10% new flows in bursts)
   * - 8
     - The sweep bound counted only the sweep reads, so expired rows, deletes
       waiting on the command and host ports and long back-pressure stretch a
       sweep past 2,048 cycles and let ages wrap.
     - high
     - Locked clears run at the inserter's priority, the sweep never waits
       and counts deferred buckets, deletes carry a 4-slot mask, reports are
       dropped when the report queue is full, ``idle_timeout`` is at most 127
       and a deferred slot's stamp is rewritten to the expiry boundary.
     - ``test=sweeps`` (half of a bank expired under hits, an expiry storm
       with ``cmd_ready`` high half the time and ``host_out`` held)
   * - 9
     - A ready input registered like any other pin cannot tell whether the
       word at the port transferred, so the engine loses a command or sends it
       twice.
     - medium
     - A ready input drives the load enable of its output register (225 flops
       for ``cmd_ready`` and 66 for ``host_out_ready``, about 250 ps against
       551 and 491 ps).
     - ``test=random_ready``, placed timing at SS (run r03)
   * - 10
     - A chain of 15 or more kicks needs a 17th lock that only the chain could
       free, and locks that live longer than about 26 cycles set the insert
       interval.
     - medium
     - ``kick_limit`` is 0 to 10, so a chain needs at most 12 locks outside
       the scanner's four, and ``hold_lead`` + ``apply_cycles`` is at most 20.
       The first fix reserved 2 + ``kick_limit`` locks at every start, which
       finding 14 replaced.
     - ``test=kicks`` (``kick_limit`` 10 on a crowded corner),
       ``test=workload`` (insert rate), Murphi model pipeline.m
   * - 11
     - One new flow per cycle fills 48 entries in 64 cycles at one insert per
       4, after which a back-pressured miss port accepts one miss in four.
     - medium
     - A miss that neither merges nor finds a free entry is dropped and
       counted. Software inserts and re-queued misses use cycles with no miss
       offered, a software insert after at most 64 cycles.
     - ``test=coalesce`` (a new key every cycle, then with software
       inserts)
   * - 12
     - A moved flow got the current epoch, so idle flows kicked at high
       occupancy restarted their idle time.
     - low
     - A move carries the victim's stamp, returned with its bucket, and only a
       new flow gets the current epoch.
     - ``test=kicks`` (a moved flow expires by its own stamp)
   * - 13
     - The SRAM inputs need about 50 ps of hold at every corner, about five
       buffers on each of 2,184 macro inputs, which the plan had not budgeted.
     - low
     - About 11,000 buffers are budgeted in the bank channels, and the macro
       clock pins hang on the register tree at matched latency.
     - first routed run (hold repair count, channel utilisation), not yet
       run
   * - 14
     - The reservation of 2 + ``kick_limit`` locks at every start lets only
       one insert hold locks at ``kick_limit`` 9 or 10, which caps inserts at
       one per 6 cycles or worse (6 at the reset values, 17.64 measured at
       ``kick_limit`` 10, ``hold_lead`` 16 and ``apply_cycles`` 4).
     - high
     - An insert starts on two free locks when no chain waits and at most two
       inserts are undecided. A room insert releases its unchanged bucket one
       cycle after deciding, a victim held by another owner is excluded, and
       a chain that needs locks makes the undecided inserts behind it drop
       theirs and restart (commit 58a83be).
     - ``test=kicks`` (3.85 cycles per insert, bench at 6a4c46f),
       ``test=workload`` (3.65)
   * - 15
     - A re-queued miss of key K that failed against another entry of K's tag
       reaches M1 after K's own entry lingered out, allocates and inserts K
       twice.
     - high
     - An entry whose linger ends while a miss is re-queued, or within 63
       cycles of one entering M1, lingers once more for 127 cycles (commit
       1cd412f).
     - Murphi model pipeline.m (found while writing it), ``test=requeue_pair``
       (finding 18)
   * - 16
     - Hits are dropped where an epoch advance, a sweep start and an insert
       burst coincide, and an 8-row filter cannot hold 32 hot flows per bank
       (34 drops in the workload).
     - high
     - A 32-row filter that merges lanes into the entry of their row and is
       not consulted in the cycle of an epoch advance, a full queue that
       reuses the entry being served, and every second cycle for hits when
       six or more queue entries are in use (commit a852328).
     - ``test=workload`` (0 drops, bench at 6a4c46f)
   * - 17
     - A host packet cut by a core reset was parsed after the reset.
     - low
     - A fault of the testbench, which sent a NOP ahead of the cut packet's
       tail. The testbench was corrected (commit 4ab8d8a) and the design is
       unchanged.
     - ``test=resets``
   * - 18
     - Two misses of key K fail against another entry of K's tag. The second
       waits behind failing checks that each hold the re-queue register for
       64 cycles, reaches M1 after K's new entry has used its single linger
       extension, allocates, and K is inserted twice.
     - high
     - Every miss in M2, in the check queue and in the re-queue register
       keeps a mask of the other entries of its tag, updated at each
       allocation. A lingering entry whose bit is set is not freed.
     - ``test=requeue_pair`` (37 double inserts in 108 trials before the
       fix, none after)
   * - 19
     - An entry that a re-queued miss of key B excludes is freed and
       allocated again by a new miss of B, the re-queued miss skips it and
       allocates a second entry, and B is inserted twice.
     - high
     - None needed. An entry that a re-queued miss excludes is not allocated
       again, so the new miss takes another entry and the re-queued miss
       merges into it.
     - ``test=requeue_reuse`` (252 trials, 48 of them the exact sequence)
   * - 20
     - Reserving 2 + ``kick_limit`` locks at each start would hold inserts to
       one per 20 cycles at ``kick_limit`` 10 even when every bucket has
       room.
     - high
     - None needed. The start rule takes two free locks since finding 14.
       After a kick chain the first two room inserts refill the pipeline,
       which the specification states (3.86 cycles over all room inserts of
       that run and 3.92 away from the chains, bench at 3373431).
     - ``test=insert_rate`` (3.86 cycles per insert at ``kick_limit`` 10,
       ``hold_lead`` 16, ``apply_cycles`` 4), ``test=insert_mixed``
   * - 21
     - A software INSERT of key K merges into the entry of a pending miss of
       K. Its key check passes and nothing more happens, so the flow table
       keeps the miss's action and K stays unpinned and can be evicted.
     - high
     - An equal key check of a software insert writes its record and pinned
       bit into the key store. An entry whose record the inserter has
       already read becomes stale and waits again. Each entry tracks its
       flow's location from the pushed commands, and a stale entry's insert
       rewrites that slot in place and sends one INSERT there.
     - ``test=sw_merge`` (waiting, popped, decided, lingering, moved and
       deleted while lingering, failed chain)
   * - 22
     - ``core_rst_n`` falling inside the clock period cleared the reset
       synchroniser at once, and the handshake outputs were ANDed with the
       raw pin, so ``cmd_valid`` and the other handshake outputs, the core's
       resets and the clock-gate enables changed inside setup windows that no
       timing check covers.
     - high
     - The synchronisers sample the pin with two flops for both edges, and
       the handshake outputs are gated by the last stage, the registered
       reset of the core. Each reset pin must stay low for 3 cycles of its
       clock.
     - ``test=reset_edges`` (10 core and 6 reference resets inside the
       period, probes on every handshake output, synchroniser output and
       clock-gate enable)
   * - 23
     - A core reset left hold queries unanswered during the 256 clear cycles
       and 4,096 flush deletes, and a query registered just before the reset
       lost its answer, so the lookup pipeline either hangs or reads buckets
       that the flow table is still deleting.
     - high
     - Queries are answered from the end of the reset with hold until
       ``apply_cycles`` after the last flush DELETE is accepted. A query lost
       in the reset itself counts as held and is presented again.
     - ``test=reset_holds`` (queries every cycle across 4 core resets)
   * - 24
     - A core reset that cuts an INSERT_FAIL after the host took 1 to 3 of
       its beats leaves the host, which is not reset, inside that packet. It
       takes RESET_NOTICE as the packet's tail, sends no NOP, and the
       engine's discard swallows its next packet.
     - high
     - RESYNC, a four-beat packet, goes ahead of RESET_NOTICE. A cut packet
       then ends at five beats or more and is discarded by length. A one-beat
       marker fails when three beats were taken.
     - ``test=notice_cut`` (0 to 3 beats taken), ``test=resets``
   * - 25
     - A software INSERT of F merges into F's entry, whose chain then fails,
       and its key check, queued behind failing checks, completes only after
       the entry is FREE. A new miss of F, or a host retry after the
       INSERT_FAIL, takes a second entry and inserts F. The late check wrote
       the FREE entry, which waited again as stale and inserted F a second
       time.
     - high
     - Fixed (commit b369e0e). A software check that finds its entry free
       and without a flow location re-queues the insert instead of writing
       it. The insert then merges into F's newer entry, which its hold mask
       keeps, or allocates one. The host retry was already fixed by the rule
       of finding 26.
     - ``test=sw_merge``, revival trials. Before the fix: ``INSERT of flow
       871, already at location 5561`` (new miss) and ``INSERT of flow 912,
       already at location 4736`` (host retry). After it, F is inserted once
       with the software action and pinned bit in both.
   * - 26
     - INSERT(F, A1) merges into the entry of another key of F's tag, which
       fails its chain before A1's check runs. INSERT(F, A2) allocates an
       entry of its own, and A1, re-queued after its check fails, merges
       there and writes the older action.
     - medium
     - Fixed (commit c166ef9). As stated the case did not occur, because the
       re-queue register dropped the software kind: A1 wrote nothing and was
       dropped after 64 cycles. That loss was a fault of its own, as a lone
       INSERT re-queued into its own entry lost its action and pinned bit.
       Once the kind was kept (commit abb90b6) the reverse order appeared.
       Only one software insert is now past M1 at a time, and the next waits
       until it has allocated an entry or written its record.
     - ``test=sw_merge``, order trials. Before the fixes: ``flow 942 holds
       action 3513ad92 pinned 0, the last software INSERT gave 5d3a2da1
       pinned 1`` (re-queued INSERT), the reverse-order trial passing. After
       commit abb90b6: ``flow 957 holds action b6a02070 pinned 1, the last
       software INSERT gave 62cb3d98 pinned 1``. After commit c166ef9, none.
   * - 27
     - Under gapless misses a software INSERT takes M1 after its 64-cycle
       wait, merges into the entry of another key of its tag and fails its
       check. Its re-queued copy finds no idle cycle and is dropped after 64
       cycles, counted but with no INSERT_FAIL.
     - medium
     - Fixed (commit abb90b6). The re-queue register keeps the software
       kind, and a re-queued software insert takes M1 after 64 cycles like a
       new one and is never dropped.
     - ``test=sw_merge``, re-queue trials. Before the fix, 4 of 4 trials:
       ``not inserted or reported within 400 cycles of gapless misses, in the
       table 0 afterwards, INSERT_FAIL 0, MISS_DROP_REQUEUE +1``. After it,
       the flow is in the table 153 cycles after its INSERT was taken, with
       ``miss_ready`` low for at most one cycle.
   * - 28
     - Revision eco1 as planned: a 4-bit class threshold in ``LEARN_CTRL``
       whose value 0 turns the filter off. With the field at 0, a miss of
       class 5 is learned, although class 5 reaches the threshold 0 and the
       rule drops every class at or above it.
     - medium
     - The threshold has 5 bits, ``LEARN_CTRL[12:8]``, holding 1 to 16 with
       reset value 16, which no class reaches. A write of 0 or above 16
       stores and reads back 16, so the field never holds a value that the
       rule does not govern, and a write in the base's format leaves the
       filter off. Learn enable 0 still drops every class.
     - ``test=coalesce`` of revision eco1 (thresholds at reset, 0, 1, 15,
       17 and 31 with every class, a change in mid-traffic and after a core
       reset)
   * - 29
     - A software INSERT of F is compared with F's entry in the cycle in
       which the inserter reports that the entry's chain failed. The check
       reads the entry as still active, so finding 25's re-queue does not
       apply, and writes the software record. The entry is free one cycle
       later, becomes stale and waits again, while a miss of F in M1 in
       that cycle finds no active entry and allocates a second one. Both
       entries insert F.
     - high
     - A check whose entry fails, or ends its linger with its flow deleted,
       in the compare cycle counts that entry as ended, so that the insert
       is re-queued and merges into the new entry (specification, section
       6.1).
     - ``test=sw_fail_race`` (probe run: on the release 1.1 RTL F held two
       coalescing entries at once at gap 14 of 48 and was reported failed 4
       times) and ``test=sw_merge``, which holds the race at the ports (two
       INSERT_FAIL reports of F 13 cycles apart at gap 14 on that RTL). Both
       pass. Window model, specification section 13.5.
   * - 30
     - A kick chain moves flow F, and a hit of F at its old location arrives
       after the chain has read F's stamp. The hit is written to the old
       slot, and the move writes the stamp read before it to F's new slot,
       so F keeps its older stamp although the interface datasheet says
       that a hit sets the stamp. F can then expire up to the time between
       that stamp and the hit too early, if it is not hit again.
     - low
     - An inserter read returns the hits queued in the bank for its row as
       current stamps, since it goes ahead of them, and the inserter
       compares every later hit with the chain's buckets and victims. A hit
       to a victim that arrives while the chain holds its buckets sets the
       stamp that the chain writes. After the chain has written over the
       victim's old location, a hit there is sent on to the new location,
       past the bank's filter, until the flow table has applied the command
       that fills the old location. Only the victims of the last chain are
       sent on, and each of its commands is counted as applied with the
       ``APPLY_CYCLES`` under which it was accepted. A hit that reaches the
       bank's queue while an insert write of its lane is in flight is
       dropped, because it was for the flow that the write replaced. A chain
       is decided only after the INSERT of the chain before it is applied
       (specification, sections 6.3 and 6.5).
     - ``test=chain_hits`` (victims of single moves hit 0 to 33, 40 and
       100 cycles after the new flow's miss and around the end of a
       150-cycle command stall, and both victims of two-move chains, each
       kept by the next sweep and deleted by the one after it, with an idle
       timeout of 2), ``test=chain_queued_hit`` (the second victim of a
       two-move chain hit 2 to 33 cycles after the miss, with its old slot
       in each of the four banks, and the flow moved into its old slot not
       hit), ``test=chain_redirect``
       (a flow placed by a two-move chain hit during the command stall of
       the next, one-move chain) and ``test=apply_write`` (LOCK_TIMING
       writes that lower ``APPLY_CYCLES`` just after a chain's INSERT, then
       room inserts and a chain). The kicks run's hit trials keep the hit at
       every offset from 3 to 9 in banks 2 and 3, and the bench's expiry
       check credits every hit of a moved flow. ``test=chain_hits`` and
       ``test=kicks`` fail on the RTL of release 1.2, the last three runs on
       that of run r30, and every run passes on the current RTL.
