Protocol models
===============

Classify, the mover, the spill engine and the read scheduler share the
redirect CAM, the handle states, the chunk chains, the free bitmap and the
overflow ring's pointers, and each of them reads that state in one cycle
and writes it in a later one. We check this protocol core in Murphi, with
two models that Rumur turns into verifiers.

- ``model/umb_messages.m``, the message model, has every unit take one
  packet, one command or one notice at a time, in any order. It covers
  ingress, the matcher and the host, the mover, the spill engine, classify
  with the expiry of CAM entries whose tail is lost, egress, the overflow
  ring, the two clock-crossing FIFOs and both resets.
- ``model/umb_pipeline.m``, the pipeline model, runs one ``core_clk`` cycle
  per rule. It covers the path from the beat on the ingress stream to the
  beat on the DMA stream and into the ring, with every register and table
  on the way.

``make model`` runs both, outside CI. It needs the Debian package
``rumur`` and fails with a note saying so when it is missing. Each verifier
is compiled with ``cc -O2 -mcx16 -pthread``, runs on ``MODEL_THREADS``
threads (four unless set), and must finish within 300 s. A run passes only
when every edit that sets its size applied, and the verifier exits with 0
and reports no error. An uncovered ``cover`` statement counts as an error,
so every collision listed below was reached, except the covers that a
run's size cannot reach, which the run names and removes. Output goes to
``MODEL_BUILD`` (``build/model/`` unless set), with one log per run that
holds the trace of any failure.

Both models follow the interface specification. Under its earlier rule,
which reserved ring space for the whole of a spilled message still
arriving, both found the deadlock CE7. The specification has since taken
up the fix D18 (``SPILL_TAIL_TAGGED``, now the models' default), and the
two runs ``messages_tail`` and ``pipeline_tail`` check it. Most other runs
set ``SPILL_ARRIVING`` false, so that the spill engine takes only messages
that have fully arrived, and check everything else at larger sizes. The
runs ``messages`` and ``pipeline`` of the earlier rule, which failed on
CE7, are no longer part of ``make model``.

What the models check
---------------------

Each packet (each beat, in the pipeline model) carries its message and its
offset as payload, through the chunk, the write queue, the SRAM row, the
return buffer and the ring. A message's identity is reused only when no
register, row, ring slot or notice refers to it any more, so a beat from
the wrong row, an old beat and a beat out of order can all be told apart.
The ring is kept as its slots from the read pointer on, each with the beat
that its reservation was made for.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - property
     - message model
     - pipeline model
   * - ownership
     - Every allocated chunk is in exactly one chain and every free chunk
       in none. The mover and the spill engine never own one handle, an
       engine's handle is in the matching state, and a message still
       arriving holds its handle until its last packet has left or its
       entry expires. A USER or DROP entry's handle stays claimed.
     - A chunk is never freed or allocated while a read of it is in
       flight, never freed twice, and every chain holds allocated chunks
       only, each in one chain. Write credits always add up to
       ``WQ_DEPTH``. A message still arriving holds its handle until its
       last beat has left.
   * - data
     - A chain holds only its own message's packets in offset order. The
       command check passes exactly the commands that name the message
       stored under their handle. Every ring beat goes to space reserved
       for exactly that beat, and the space in use is exactly the
       reserved slots.
     - Every beat on the DMA stream is the beat written for that message
       and offset, and a read never returns a row that holds no written
       beat. Every ring beat goes to space reserved for exactly that beat.
   * - order
     - Stored packets leave in offset order and a forwarded packet never
       overtakes a stored one. Runs cannot interleave, because egress keeps
       one run owner, which the models build in rather than check.
     - Every message leaves in offset order, stored, forwarded and tagged
       beats alike, cycle by cycle, with NACKs, replays and in-order
       release. A discarded message is read and thrown away in the same
       order.
   * - commands and notices
     - A command built before a core reset is answered with ERROR 5. A ring
       release is refused exactly when it passes the write pointer, and an
       accepted one never passes a beat that the host has not received.
       The matcher checks that every notice fits its view: ARRIVED for a
       message it does not hold (or an equal one), MOVED for a command it
       sent, SPILLED for a message it was told about, TAGGED for a message
       that it does not hold as stored.
     - not modelled
   * - deadlock
     - Rumur's deadlock detection (no enabled rule), and two liveness
       properties: from every state the store and the ring can drain, even
       when tails are lost, and ``mcmd_ready`` can rise.
     - Rumur's deadlock detection in its stuttering mode, because the clock
       rule is always enabled, and the liveness property that the store
       and the ring can drain.

Message model
-------------

Two sources send messages of one beat, of one packet of several beats, or
of two packets. A message's first packet opens a handle and sends ARRIVED,
and a message longer than one beat also takes a CAM entry, which a
single-packet message gives back at once. When no entry is free, the first
packet sends TAGGED instead and every packet of the message leaves as a
tagged ring beat, as does any later packet that finds no entry. Each packet
fills one chunk and one ring slot.

The matcher keeps a view of the messages it was told about, keyed by
handle and generation, and presents one command at a time: a move, a
discard, a ring release, or the reset acknowledge. It keeps a presented
command across every reset of the core and, after taking RESET, forgets
its view and sends the acknowledge behind that command. As the host, it
releases the ring up to the first beat that it has not received, and it
may send one release far beyond the write pointer.

The mover checks a command's generation and head against the handle's
table entry, claims the handle, walks the chain, asks classify to close an
arriving message at the last packet it can see, and then sets the entry to
USER or DROP. The spill engine does the same towards the ring once
``SPILL_HANDLES`` handles or ``SPILL_CHUNKS`` chunks hold stored packets,
after it has reserved the whole message's ring space. Either reset can
start in any state, and a matcher reset is followed by the re-announcement
scan.

The link layer may lose the rest of any message after its first packet,
and a packet that is not lost may come after any number of prescaler ticks.
A tick is a rule that may fire between any two events while a USER or DROP
entry exists, so no cycles are counted. Each such entry has its recent
flag, which the open sets and every packet forwarded or thrown away through
the entry sets again. A tick clears the flags, or, when an entry's flag is
already clear, starts a sweep. The sweep holds ingress and releases each
expired entry as its last packet would, with a MOVED notice and the free of
its handle, and the flags of entries opened meanwhile are cleared when it
ends. STORE and HOLD entries carry no flag, because they never expire and
the open sets it.

.. list-table:: sizes
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - handles, with a one-bit generation
     - 2
     - 256, four bits
   * - chunks
     - 3 (2 in ``messages_match``, ``messages_resets`` and
       ``messages_tail``)
     - 512
   * - CAM entries
     - 1, and 2 in ``messages_cam2``
     - 16
   * - sources, packets per message
     - 2 (1 in ``messages_resets``), 1 or 2
     - any
   * - messages known anywhere at once
     - 2
     - any
   * - ring slots
     - 2, the longest message
     - 2\ :sup:`RING_SIZE` bytes, at least the longest message
   * - command FIFO, completion FIFO
     - 1, 1
     - Gray FIFOs
   * - spill thresholds (handles, chunks)
     - 1, 2
     - ``HANDLE_THRESHOLD`` + 1, ``CHUNK_THRESHOLD`` + 1
   * - resets of each domain
     - 1 or 0 by run
     - any
   * - releases beyond the write pointer
     - 1 in ``messages``, ``messages_whole`` and ``messages_tail``
     - any
   * - lost tails
     - any number
     - any
   * - prescaler ticks
     - between any two events
     - every 32,768 cycles

A one-bit generation comes back after two reuses of a handle. An assumption
removes the states in which a command or an ARRIVED notice outlives two
reuses of its handle, which in the design stands for sixteen (see CE4).
Because a message still arriving now keeps its handle until its last
packet, CE6 needs no assumption any more.

The handle threshold is one of two handles, because a claimed handle that
waits only for a tail is not counted. In the design up to 16 such handles
(one per CAM entry) are not counted, so the spill engine can free a handle
for a stalled new message only while ``HANDLE_THRESHOLD`` is below 240.

The message model leaves out the bank timing, configuration accesses,
duplicate and malformed packets (so no DROPPED notice), the two-notice
completion transfer, the drain bit, ring offsets as numbers and the ring
size register, and the order in which chunks, handles and messages to
spill are chosen: any free chunk or handle and any stored message may be
taken, which covers the bank rotation, the circular handle allocator and
the spill engine's age order. A packet is taken whole, so a core reset
never cuts one and a tick never falls inside one. With no DROPPED notice,
the rule that such beats leave the recent flag alone is not checked. With
two packets a message, the packet after an open is always the last, so no
packet sets a flag after the open, and an entry's forwarded packets have
all left when it expires. The model cannot tell one tick from two, so it
does not check when an entry expires, only what its expiry does. Handles,
chunks, sources and messages are symmetric (Murphi scalarsets). A ring of
three slots took the model past ten minutes, and both resets with one
source and three chunks past five, in the liveness proof, so the resets
are split over three runs.

Pipeline model
--------------

One rule is one ``core_clk`` cycle. Sources present beats between cycles,
the matcher may ask for a move or a discard of any stored message, and the
spill engine claims a message once no chunk is left or a handle holds
stored beats. A discard reads the stored beats like a move and drops them
at the return buffer. In each cycle:

1. Egress sends the oldest return-buffer beat of the open run, or, between
   runs, either that beat or a forwarded beat waiting on the write bus
   (both orders are checked). ``dma_tready`` may be low in any cycle. A
   ring beat, spilled, forwarded or tagged, is written into its reserved
   slot, and the last forwarded beat of a matched or spilled message frees
   its handle. A discarded beat leaves the return buffer without the DMA
   stream, so a forwarded beat may leave in the same cycle.
2. The engine finishes once its last beat is in egress. It sets a held
   entry to USER, SPILL or DROP and frees its last chunk, and its handle
   too if the message has fully arrived.
3. The return from the bank output register enters its slot, with data or
   as refused.
4. Each bank arbitrates the read in its input register. The read is refused
   when its row is in the bank's input register or write queue, and in the
   ECO revision also when the queue has one free entry or none. The queue
   head is written in any cycle without a served read in its macro group,
   and every write returns a credit two cycles later.
5. The read scheduler issues the oldest refused read again with its own
   tag, or else the engine's next visible beat, one per cycle. A slot
   released in a cycle takes its next read in the next cycle.
6. Classify takes the beat at the head of ingress if it can. A first beat
   allocates a handle, a CAM entry if the message is longer than one beat,
   and a chunk from the bitmap as it stood at the start of the cycle (the
   next bank in rotation). It spends a write credit and puts the beat on
   the write bus. A beat that finds no entry, or a first beat at a full
   CAM, takes the next ring slot and goes on the write bus as a tagged
   beat, unless the ring is full or the spill engine was waiting for space
   at the start of the cycle. A beat that meets a DROP entry is thrown
   away, and the last one frees the handle. Classify stalls for a missing
   handle, chunk, credit or ring slot, a HOLD entry, or a write bus still
   holding a forwarded beat. A pending close is answered after that beat,
   which counts among the stored ones.
7. A spill engine that has claimed a message reserves the message's whole
   length in the ring if it fits, and reads from the next cycle.
8. The write bus delivers a stored beat to its bank's input register, and
   the beat becomes visible to the engine from the next cycle.
9. The host may release the ring beats that it had received before the
   cycle, and the space can be reserved from the next cycle.

.. list-table:: sizes
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - banks, chunks per bank, rows per chunk
     - 2, 2, 2
     - 4, 128, 4
   * - ``WQ_DEPTH``
     - 2
     - 4 to 8
   * - read latency, return-buffer slots
     - 4, 5
     - 4 to 7, 8
   * - handles, CAM entries, sources
     - 2, 1 (2 in ``pipeline_cam2``), 2
     - 256, 16, any
   * - message length, packet length
     - 1 to 3 beats, 1 beat
     - 1 to 1,024 beats (65,535 bytes), any
   * - ring slots
     - 3, the longest message
     - 2\ :sup:`RING_SIZE` / 64
   * - messages known anywhere at once
     - 2
     - any

Tags are kept relative to the oldest slot: the buffer shifts on every
release and the tags in flight drop by one. This is the design's circular
buffer without the position of its pointers, which only multiplied the
states by five. Ring positions are kept relative to the read pointer in
the same way.

The pipeline model leaves out notices, resets and the reset acknowledge,
failed commands (every move or discard names a stored message), releases
beyond the write pointer and the two cycles by which a release may see an
older write pointer, the link-table port and its read latency (a link word
is read at once), the ingress skid buffer, the egress output register and
skid, repeater stages on the read path, configuration accesses, the drain
bit and the thresholds as registers. It has one engine, which is the mover
or the spill engine for a whole message, so the scheduler never
interleaves the two. Each beat is its own packet, which allows more
interleaving than the link layer does. With two CAM entries and two
messages no CAM is ever full, so ``pipeline_cam2`` has no tagged beat, and
it leaves out discards (``DISCARDS`` false) to stay near 80 s.

Decisions
---------

Where the plan left a choice, or where a counterexample showed that its
rule was not enough, we decided as follows. D1 to D5 are fixes for the
counterexamples below, and the specification has taken them up, D4 in the
form of the reset acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - ref
     - decision
   * - D1
     - The generation is kept per handle, in flops, and advances each time
       the handle is freed. It is not the allocator's wrap count. A handle
       then comes back with the same generation only after 16 reuses of
       that handle (CE4).
   * - D2
     - A command passes only if its handle is stored and its generation
       and head chunk equal the handle's. The first models checked the head
       chunk's link word, which a freed chunk keeps (CE3), and the design
       now checks UMT word B or the mover's copy of it.
   * - D3
     - A full chunk is freed after its last beat has returned only if the
       chain already goes on from it. The tail chunk of a message that is
       still arriving is freed when the first beat of the next chunk leaves
       the return buffer, or when the engine finishes (CE1).
   * - D4
     - A command presented across a core reset must not act (CE2). The
       first models let the matcher withdraw it at RESET. Both now follow
       the specification's reset acknowledge: the matcher keeps the
       command, which is answered with ERROR 5, and sends the acknowledge
       behind it.
   * - D5
     - A matcher reset ends the core's wait for the RESET notice, which the
       reset may have flushed, because the matcher starts with nothing to
       forget (CE5). It ends the wait for the acknowledge as well.
   * - D6
     - The close looks for a STORE entry holding the engine's handle. When
       none is left, the message has completed meanwhile and the final
       tail is the handle's tail.
   * - D7
     - A packet without a CAM entry takes a ring slot when it leaves
       classify and is written there at egress. Its message has no handle,
       so nothing of it is stored.
   * - D8
     - The read scheduler issues the oldest refused read first, with its
       own tag, before any new read.
   * - D9
     - A run ends at the beat that was the engine's last visible one when
       the beat was issued. The run is marked at issue, so a beat that
       becomes visible later starts a new run.
   * - D10
     - The engine sets its held entry to USER or SPILL in the cycle in
       which its last stored beat leaves the return buffer for egress.
   * - D11
     - Notices wait while the match domain is in reset, and so does any
       unit that must send one. The re-announcement scan starts when the
       reset ends and announces every handle that is stored when its turn
       comes, and the matcher takes two equal ARRIVED notices as one.
   * - D12
     - The scheduler serves one engine's run at a time and switches
       between the mover and the spill engine only at run ends, so egress
       never receives two engines' beats in one run.
   * - D13
     - A beat becomes visible when its write enters the bank input
       register, as planned. The pipeline model also passes with the beat
       visible one cycle earlier, at classify, because the read needs two
       edges to reach the bank input register and the write only one.
   * - D14
     - The host releases the ring up to the first beat that it has not
       received. Its beats arrive out of reservation order, because a
       spilled message's reads take longer than a tagged beat and its tail
       comes later still.
   * - D15
     - A matcher reset while the core is in reset does not end the wait for
       the acknowledge, as the specification says. The matcher then still
       takes RESET and acknowledges, and a command that it sends before
       taking RESET is answered with ERROR 5 and must be sent again.
   * - D16
     - A ring release or a refused command needs no mover slot and is
       answered while a move is in progress. A move that will be claimed
       waits at the head of the queue for the mover.
   * - D17
     - ``SPILL_ARRIVING`` false is a restriction of the models only, to
       check the rest of the protocol past CE7. It is not a proposed fix.
   * - D18
     - ``SPILL_TAIL_TAGGED`` true is the fix of CE7 that the specification
       has taken up (review finding R24). A spill of a message still arriving
       closes the entry at the claim, so the stored beats are known,
       reserves only those, and sends SPILLED and frees the handle and the
       entry once they are in egress. The later packets find no entry and
       leave as tagged ring beats, each reserving its slot at ingress.
       Every reservation is then written without further ingress.
   * - D19
     - The prescaler tick is enabled only while a USER or DROP entry
       exists. Enabled always, it would be a step that changes nothing in
       most states, and Rumur's deadlock detection would no longer see a
       state in which nothing else can move.
   * - D20
     - The link layer may lose any number of tails. A budget of one lost
       tail, like the budgets of the resets, gave ``messages_whole`` about
       4.87 million states, and its liveness proof ran past 300 s. Without
       the budget it has 2.68 million. A lost tail never helps the store
       drain, so the liveness proof keeps its meaning.

Counterexamples
---------------

Each case below was found by the model named in it, on a rule as the plan
or the interface specification first stated it. The trace is shortened to
its events. Each must become a testbench case under its name, and the last
lines of each entry say what that case does. CE1 to CE6 are fixed in the
specification, mostly as D1 to D5, and CE7 as D18.

CE1_tail_freed_at_close
   Found by the message model, with a chunk freed as soon as all its beats
   had returned.

   1. Message A (two packets) stores packet 0 in chunk 2 under handle 0 and
      takes a CAM entry. Message B stores in chunk 0 under handle 1, so no
      handle is free.
   2. The spill engine claims handle 0 and sends chunk 2 to the ring.
   3. Chunk 2 has no next chunk and A is still arriving. The engine frees
      chunk 2 and asks for the close.
   4. Chunk 2 is free but is still A's tail. A packet of A classified before
      the close is answered is linked from it, after chunk 2 may already
      belong to another message. The ownership invariant fails.

   In the pipeline model the plan's rule survives, because the close is
   answered one cycle after the last visible beat is issued and that beat
   returns four cycles after issue. D3 removes the dependence on that
   timing. Testbench case: move and spill messages whose stored part ends
   exactly at a chunk boundary while their next packet arrives, with the
   DMA stream stalled, and check every chunk's owner when it is freed.

CE2_reset_held_command
   Found by the message model, with the matcher keeping its presented
   command across the RESET notice as the valid-stability rule asks.

   1. Message A is stored in chunk 1 under handle 0, generation 0, and the
      matcher takes its ARRIVED notice.
   2. A core reset. On release the core queues RESET and keeps
      ``mcmd_ready`` low.
   3. Message C is stored in chunk 1 under handle 0, generation 0, because
      the allocator and the bitmap start again.
   4. The matcher, which has not taken RESET yet, presents a move of
      (0, 0, chunk 1) for A.
   5. The matcher takes RESET, ``mcmd_ready`` rises and the command is
      accepted. Every check passes and C is moved into A's buffer.

   The specification now answers such a command with ERROR 5 until the
   acknowledge (review finding R21). Testbench case: present a command for
   a message stored before a core reset, keep it presented until it is
   accepted, and expect ERROR 5 and no move.

CE3_stale_link_word
   Found by the message model, with the command checked against the handle
   state and the head chunk's link word only.

   1. Message X is stored in chunk 0 under handle 1, generation 0, and is
      announced.
   2. The spill engine sends X to the ring and frees chunk 0. Its link word
      still names handle 1, generation 0, head.
   3. Message Y is stored under handle 1 in chunk 1.
   4. The matcher, which took X's ARRIVED before its SPILLED, moves
      (1, 0, chunk 0). Handle 1 is stored and the old link word matches, so
      Y is moved into X's buffer.

   Testbench case: spill a message, reuse its handle while its head chunk
   stays free, then send the old command. ERROR (stale) is expected.

CE4_generation_after_one_reuse
   Found by the message model, with the generation taken from the
   allocator's wrap count.

   1. Message 0 takes handle 0 and message 1 takes handle 1, both at wrap 0.
   2. Message 1 is spilled. Message 2 takes handle 1 at wrap 1, and the
      allocator wraps again while handle 0 is still busy.
   3. The matcher takes ARRIVED for message 0. The spill engine then sends
      message 0 to the ring and frees handle 0 and chunk 0.
   4. Message 3 takes handle 0 at wrap 2 and chunk 0. With one bit, its
      generation is 0 again, after one reuse.
   5. The matcher's move of (0, 0, chunk 0) for message 0 passes every check
      and moves message 3.

   With four bits the same happens to any message that stays stored for 15
   wraps (3,840 allocations) before it is spilled and its handle reused.
   Oldest-first spilling picks exactly those messages. Testbench case:
   keep one message stored while 16 x 256 others pass through, spill it,
   send its old command, and expect ERROR. Check that the reused handle's
   generation differs from the old one.

CE5_reset_notice_flushed
   Found by the message model, with ``mcmd_ready`` held low until RESET is
   taken and no other way out.

   1. A core reset. On release the core queues RESET.
   2. A matcher reset before the matcher takes it. The completion FIFO is
      flushed with the RESET notice in it.
   3. Nothing takes RESET any more, so ``mcmd_ready`` stays low. Stored
      messages leave only by spilling, and the model deadlocks once every
      message it can know is waiting for a command.

   Testbench case: ``test=reset_notice_flush``, which holds the completion
   port through a core reset, resets the matcher and waits for
   ``mcmd_ready``.

CE6_notice_after_handle_reuse
   Found by the message model with the rules of the interface
   specification at the time. The handle was freed once the stored beats
   had been read, and MOVED follows the message's last beat.

   1. Message A (two packets) is stored under handle 0, generation 0, and
      the matcher sends a discard.
   2. The mover closes A's entry, frees A's chunk and handle, and leaves the
      entry dropping A's later packet. MOVED waits for that packet.
   3. Message B takes handle 0, generation 1, and is moved. Handle 0 is free
      again.
   4. A matcher reset. Message C takes handle 0 with generation 0 again and
      is announced.
   5. A's last packet arrives and is dropped. MOVED for (0, 0) reaches the
      matcher, which holds C under (0, 0).

   The specification now keeps the handle claimed until the last beat has
   left (review finding R16), and both models do so. Testbench case: match
   a message, delay its last packet while other messages pass through, and
   check that its handle is not reused before MOVED.

CE7_ring_space_behind_a_tail
   Found by both models with the rules of the interface specification: the
   spill engine reserves a message's whole length before its first beat,
   also for a message still arriving, and the host can only move the read
   pointer past beats that it has received. The message model's trace
   (run ``messages``, and shortest with no reset), with a ring of two
   slots:

   1. Message A (two packets, source 1) stores packet 0 under handle 0 and
      takes the only CAM entry. The spill engine claims A and reserves two
      slots, the whole ring.
   2. Message B (two packets, source 0) presents packet 0. The spill engine
      sends A's packet 0 into slot 0, closes A's entry (HOLD), and sets it
      to SPILL. Slot 1 stays reserved for A's packet 1.
   3. The host releases slot 0. B's packet 0 finds the CAM full, sends
      TAGGED and takes the freed slot as a tagged beat, which egress writes.
   4. B's packet 1 has no entry and needs a ring slot as a tagged beat. The
      ring is full, so ingress stalls. The host cannot release past slot 1,
      which waits for A's packet 1, and A's packet 1 waits on source 1
      behind the stalled beat. No rule is enabled.

   The same hole stops the spill engine. With one chunk and two CAM
   entries, A is spilled as above, B's packet 0 is stored in the only
   chunk, and B's packet 1 stalls for a chunk. The spill engine claims B
   and waits for two slots, while one slot stays reserved for A's packet 1
   behind the stall. The pipeline model finds the first form with a ring of
   three slots, in 11 cycles at commit 6846aec: a message of three beats is
   spilled after its first beat, which the host releases, and the first
   beat of a tagged message takes that slot. Which trace a run reports
   varies between runs on two threads, and an earlier run found one of 18
   cycles.

   In the design a spilled message still arriving keeps up to 65,472 bytes
   reserved until its tail arrives. Tagged beats, or spills that the
   stalled ingress waits for, fill the rest of the ring, and ingress then
   stalls for good while that tail waits on the link behind the stall. A
   spilled message whose tail the link layer lost holds its space until a
   core reset, so the ring fills and ingress stops even without any other
   wait. No ring size avoids this. With the fix of D18 both models pass
   (runs ``messages_tail`` and ``pipeline_tail``), and the specification
   has taken it up. It changes
   the specification in three places: a spilled message's tail leaves as
   kind 3 beats after its kind 2 beats, SPILLED comes before that tail, and
   the host places the tail by its tags. Testbench case: phase
   ``ce7_ring_tail`` of the run ``spill_fill``, which fills the CAM with
   long messages, lets the spill engine take one of them after its first
   beat, holds back its next packet and sends tagged traffic until the ring
   is full. Under the earlier rule the released pointer stopped at the held
   tail and ingress stalled for good; now the held packet must be taken
   within 4,000 cycles and leave as tagged beats.

Planted faults
--------------

To see that the checks can fail, we planted each hazard that the plan
guards against in a copy of a model, at the sizes of the runs with
``SPILL_ARRIVING`` false (``pipeline_whole``, and ``messages_whole`` for
the message model). ``model/planted_faults.sh`` makes each copy with
``sed`` and runs it, and it reports a fault that did not apply. A copy
of the message model keeps the covers that ``messages_whole`` removes, so
one in which the fault is not found ends with exit 1 and those covers
alone, without an error trace. The results below are from the models of
commit f6240b2, on two threads, in nine minutes for all thirteen. Which
error a failing copy reports first varies between runs on two threads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - planted fault
     - result
   * - no read-after-write check in the bank arbiter
     - fails: a read of a row that holds no written beat
   * - a run held open until the message's last beat (review finding R6)
     - fails: deadlock
   * - the close sets USER at once, without HOLD (review finding R1)
     - fails: a forwarded beat leaves out of offset order
   * - a full chunk freed once its beats have returned, even at the tail
     - passes (378,302 states), for the timing reason given in CE1
   * - a beat visible from classify, one cycle early
     - passes (461,098 states, D13)
   * - the host releases every reserved slot, received or not
     - fails: a release passes a beat still to be written
   * - a message still arriving frees its handle once its stored beats
       have left (review finding R16)
     - fails: a message still arriving lost its handle
   * - message model: no wait for the acknowledge (review finding R21)
     - fails: the check passes a command for another message (in an
       earlier run, a release held across the core reset was judged
       against the new ring first)
   * - message model: a release past the write pointer is accepted
     - fails: the read pointer is moved past the write pointer, out of
       the model's range
   * - message model: the generation does not advance when a handle is
       freed (review finding R12)
     - fails: the check passes a command for another message
   * - message model: an expired entry is released without freeing its
       handle
     - fails: deadlock, once two expired entries hold both handles and
       both messages
   * - message model: an expired entry is released without its MOVED
     - fails: deadlock, once the matcher waits for the MOVED of both
       messages, so that no message can start
   * - message model: the open leaves the recent flag clear, so an entry
       can expire at the first tick
     - passes (2,546,379 states), because the model does not count ticks

Results
-------

``make -k model MODEL_THREADS=2`` at commit f6240b2, on a machine shared
with a layout run, so the times are upper bounds. In the message model much
of the time goes to the liveness proof that follows the search. Every run
passed. The column "before" gives the states of the same run at commit
0779e8f, before the lost tails, where all nine runs passed as well. The
pipeline model did not change.

.. list-table::
   :header-rows: 1
   :widths: 20 38 12 12 12 6

   * - run
     - what
     - states
     - before
     - rules fired
     - seconds
   * - ``messages_whole``
     - message model, core reset and acknowledge, a release beyond the
       write pointer
     - 2,682,955
     - 1,907,835
     - 10,999,007
     - 176
   * - ``messages_match``
     - message model, matcher reset and announcement scan
     - 1,998,134
     - 1,314,862
     - 8,632,503
     - 118
   * - ``messages_resets``
     - message model, both resets, one source
     - 3,398,809
     - 1,977,445
     - 15,690,296
     - 162
   * - ``messages_cam2``
     - message model, two CAM entries, core reset
     - 1,325,918
     - 774,518
     - 5,403,863
     - 95
   * - ``messages_tail``
     - message model, fix of CE7, core reset
     - 2,768,598
     - 1,911,749
     - 11,495,296
     - 152
   * - ``pipeline_whole``
     - pipeline model, base revision
     - 384,714
     - 384,714
     - 3,292,562
     - 64
   * - ``pipeline_eco``
     - pipeline model, ECO revision of the arbiter
     - 445,720
     - 445,720
     - 3,799,334
     - 73
   * - ``pipeline_cam2``
     - pipeline model, two CAM entries, no discards
     - 480,200
     - 480,200
     - 4,134,114
     - 81
   * - ``pipeline_tail``
     - pipeline model, fix of CE7
     - 484,194
     - 484,194
     - 4,149,436
     - 75

Every message run reached the releases of an expired USER entry and of an
expired DROP entry, and an expiry ahead of a late tail. Only
``messages_cam2`` can open an entry during a sweep, and it did so. The
whole ``make -k model`` took 19 minutes, with compiling. The runs
``messages`` and ``pipeline`` of the earlier rule, no longer run, failed on
CE7 at commit 6846aec, with 862,681 and 98,948 states. A heavier load can
still make ``make model`` fail a run on time: ``messages_resets`` with three
chunks once passed the 300 s limit.

Open points
-----------

- The fix of CE7 is checked only by the two tail runs, which are the
  smallest: two chunks in the message model and no resets in the
  pipeline model.
- The message model's runs split the resets: only ``messages_resets``
  has both, and it has one source.
- The pipeline model has no notices, resets or failed commands, and the
  message model no bank timing, so no model checks a reset or a refused
  command against the read pipeline.
- Lost tails are checked only in the message model and only at two packets
  a message, where no packet sets a recent flag after the open and no
  forwarded packet of an expiring entry is still waiting for egress. The
  order of a held forwarded beat and its message's tail-lost MOVED is
  checked by the testbench's ``expiry_backpressure`` run instead, not by a
  model.
- The pipeline model has no lost tails or ticks, so no model checks the
  sweep's hold of ingress cycle by cycle.
