Design review
=============

The Pauri-UMB plan was reviewed before any design work, against the
requirements alone. The review worked concrete cases through the plan step
by step, recomputed its budgets, and kept only the faults that it could
show with a failing case. Every fix below is in the plan. Tests named
``test=NAME`` are runs of the top-level testbench, and ``make model`` runs
the Murphi models of the protocol core. Every bench run named for R1 to R16
passed at commit 5b44fb5 (all twelve runs of the top-level testbench). The
``make model`` runs named for R1 to R16 passed at commit 6ab40a7 on the
models of that time. The current models follow the specification with
the reset acknowledge, tagged beats and ring flow control. At commit
6846aec their runs that keep messages still arriving from the spill
engine or check the fix of R24 passed, and the two runs of the earlier
rule failed on R24. The specification has since taken up that fix, and
its two runs passed again at commit a493b31. With the expiry of lost
tails added to the message model, all nine runs passed at commit f6240b2.
The phases named for R18 to R23 passed at commit dc2a478, in the bench
sign-off of a fresh clone (all sixteen bench items, whose runs hold every
phase). Flat timing has not been run on routed data.

.. list-table::
   :header-rows: 1
   :widths: 4 15 27 7 25 22

   * - ref
     - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The forwarded beats of a matched message could leave before its
       stored beats.
     - The close turns the entry from STORE straight to USER in cycle T.
       Packet 2 is forwarded and reaches egress at T+2, but the first read
       of stored chunk C returns only at T+5, so bytes 256 to 511 leave
       ahead of bytes 0 to 255.
     - serious
     - A HOLD kind. The close sets HOLD, which stalls the message's beats
       at ingress, and USER or SPILL is set only once the last stored beat
       is in egress.
     - ``test=close_race``, byte order on the DMA stream for a message
       matched while its later packets arrive. ``make model``, message
       model.
   * - R2
     - The UMT could not serve a store and a move for every 64-byte
       message.
     - At 0.744 messages per cycle, writing both words at open and reading
       one for the move is 0.744 x 3 / 2 = 1.12 accesses per macro per
       cycle, more than a single-port macro gives.
     - serious
     - The move path reads no UMT macro. The match command carries the
       head chunk, each link word records its owner's handle and
       generation, and the handle state is in flops.
     - ``test=small_msgs``, back-to-back 64-byte messages moved at full
       rate, with a figure for moves per cycle.
   * - R3
     - The completion port carried only half the notices of 64-byte
       traffic.
     - An ARRIVED and a MOVED or SPILLED notice per message is 1.56 G
       notices/s against 0.9 G transfers/s, which holds the block to 58%
       of line rate.
     - serious
     - ``cpl_data`` is 256 bits wide and carries two notices per transfer.
     - ``test=small_msgs``, checking that ``in_tready`` never falls
       because of notices.
   * - R4
     - A move and a spill could both take one handle, and a chunk was then
       freed twice.
     - The spill engine picks handle h in cycle 0 and a move for h arrives
       in cycle 1. Both read h's state before either writes it, both
       stream the message and free chunk c, and c is later owned by two
       new messages.
     - serious
     - A two-bit state per handle in flops, claimed by a test-and-set in
       one cycle. The mover wins a tie.
     - ``test=move_spill_race``, a match for the message that the spill
       engine is taking. ``make model``, message model.
   * - R5
     - UMT word B had no room for a generation, so a stale command could
       move the wrong message.
     - Source, sequence, length in bytes, head and tail filled 62 of 64
       bits. A move for handle 7 waits in the command FIFO while message 7
       is spilled and handle 7 is reused, and then moves the new message.
     - serious
     - The generation is the handle allocator's wrap count (4 bits), the
       length is kept in beats to make room, and the command carries
       handle, generation and head, which are all checked.
     - ``test=stale_cmd``, a command after spill and reuse, expecting
       ERROR.
   * - R6
     - A mover run held open for a beat that it could not see yet
       deadlocked with egress.
     - The mover opens a DMA packet for message M. A forwarded beat of
       message Y reaches egress and waits for M's packet to end. M's next
       stored beat sits behind Y's beat on the write bus, so it never
       becomes visible and M's packet never ends.
     - serious
     - DMA packets are runs. The mover and the spill engine end a run at
       the last beat that they can see, and egress switches sources only
       at the end of a run.
     - ``test=mixed_forward``, forwarded traffic mixed with the move of a
       message that is still arriving. ``make model``, pipeline model,
       for deadlock.
   * - R7
     - A reset of one domain alone cleared only its own side of each Gray
       FIFO.
     - A core reset moves the completion FIFO's write pointer from 0101
       to 0000. The match side can then see seven entries or twelve,
       replays old notices, and accepts commands for 3.3 ns while the core
       is in reset.
     - serious
     - Each FIFO is reset as a unit by either reset. The core's reset
       synchronizer is longer than the path of the core reset into the
       match domain, so ``mcmd_ready`` falls first.
     - ``test=reset_core`` and ``test=reset_match``, each reset alone in
       mid-traffic, with an access in the first cycle after it ends.
   * - R8
     - A stale command just after a core reset passed the checks.
     - After a core reset, the UMT and link words still name an old
       owner. A command for that handle, sent before the matcher saw the
       RESET notice, moves a chunk of a new message and frees it.
     - serious
     - The handle states are in flops that the core reset clears, and
       ``mcmd_ready`` stays low until the RESET notice has been taken.
     - ``test=stale_cmd`` and ``test=reset_core``, a command in the first
       cycle in which ``mcmd_ready`` rises after a core reset.
   * - R9
     - Handles ran out at half the chunk occupancy while the spill engine
       stayed idle.
     - 256 back-to-back 64-byte messages take every handle but only 256
       of the 512 chunks. The spill engine watched only chunks, so with no
       match commands ingress stalled for good.
     - serious
     - The spill engine also starts on a handle threshold. With no free
       handle, ingress stalls until the spill engine frees one.
     - ``test=spill_fill``, 300 small messages with no match commands,
       checking the SPILLED notices and that nothing is lost.
   * - R10
     - The partition port split used the whole cycle.
     - 0.65 ns for the top and 0.30 ns for the partition left nothing of
       the 0.952 ns cycle for the 30 ps uncertainty, up to 100 ps of skew
       and the 5% OCV on the clocks, so flat timing fails while each level
       passes alone.
     - serious
     - 0.55 ns for the top, 0.25 ns for the partition and 0.15 ns kept.
       The partition's SDC sets 0.70 ns port delays against its mean clock
       arrival.
     - Flat timing at SS and FF (not yet run).
   * - R11
     - The top's cell and flop counts were too low.
     - The top's registers alone come to about 11,000 flops and the two
       long buses need about 7,000 repeaters, more than the 18,000 cells
       planned. A partition at ``WQ_DEPTH`` 8 has about 5,230 flops, more
       than four chains of 1,300.
     - minor
     - The top is planned at about 25,000 cells. Chains hold up to about
       1,500 flops, with nine for the top's core logic.
     - Cell counts at first synthesis and placement, in the runs table.
       The top came to about 79,000 cells and 21,800 flops, far over the
       plan (see R17).
   * - R12
     - The wrap-count generation repeats after one reuse of a skipped
       handle.
     - Handle 5 is allocated in wrap 0 and held while the allocator skips
       it for a wrap. It is freed and taken again in wrap 1, then freed
       and taken in wrap 2 with the generation that a stale command for
       its first message still carries. Found by the message model as
       CE4.
     - serious
     - A four-bit generation per handle that advances at every free.
     - ``test=model_cases`` (CE4), ``make model``.
   * - R13
     - A command presented across a core reset moves a newer message.
     - The matcher presents a move while the core resets. ``mcmd_ready``
       rises after RESET is taken, the command passes, and the new message
       that took the same handle, generation and head after the reset is
       moved. Found by the message model as CE2.
     - serious
     - The matcher withdrew a presented command when it took RESET, and
       ``mcmd_ready`` rises no earlier than the cycle after. The
       withdrawal has since been replaced by the reset acknowledge (R21).
     - ``test=model_cases`` (CE2), ``test=reset_core``.
   * - R14
     - A matcher reset can flush the RESET notice, and ``mcmd_ready``
       then stays low for ever.
     - A core reset queues RESET, a matcher reset flushes the completion
       FIFO with RESET in it, and nothing ever takes RESET. Found by the
       message model as CE5.
     - serious
     - A matcher reset ends the wait for RESET.
     - ``test=reset_notice_flush``.
   * - R15
     - A freed chunk's old link word passes the command check.
     - A stale command names a head chunk that has been freed but keeps
       its old link word, with the right handle and generation. Found by
       the message model as CE3.
     - serious
     - The RTL checks generation and head against the UMT's word B or a
       cache of recent allocations instead of the link word.
     - ``test=model_cases`` (CE3).
   * - R16
     - A handle freed before its message's last beat comes back with the
       same generation before the MOVED notice.
     - A message is moved while its tail is slow. Its handle is freed when
       the stored beats have been read, reused 16 times, and a new message
       is announced with the old handle and generation (bench, core cycle
       6469). Found by the message model as CE6.
     - serious
     - A message still arriving keeps its handle claimed until its last
       beat has left.
     - ``test=model_cases`` (CE6).
   * - R17
     - The top is far larger than planned.
     - Synthesis gives about 79,000 cells and 21,800 flops against the
       plan's 25,000 cells and 11,000 flops and the specification's limit
       of 36,000 cells. The largest parts are the return buffer (4,096
       flops), the completion FIFO (2,048), the per-handle epoch and
       generation (2,048), the CAM (1,664) and the mover's cache of recent
       allocations (1,920).
     - serious
     - In part. The top has sixteen scan chains for its core flops, so
       each stays near 1,330. The mover's cache keeps 16 allocations
       instead of 32 (about 980 flops), which still covers the bench's
       matcher. Claims bring their epoch instead of a reduction over 256
       handles, a picked state replaces the allocator's masks, wide
       selects are one-hot AND-ORs, and registers that drive pins hold
       inverted values (see the plan, Synthesized size). The top went
       from 64,413 logic cells (69,918 with buffers and ties, 21,014
       flops) at commit 5f7ebc4 to 50,345 (54,330, 20,893 flops) at
       commit a308cf0, under the size check's 54,000. The return buffer,
       the completion FIFO and the per-handle fields stay. The
       specification's planned 36,000 is still exceeded, and the cell
       count stays open before freeze.
     - ``make synth-umb`` at both commits, with logic cells counted as
       the size check counts them (the check itself needs the
       partition's views, which this count did not have). All twelve
       bench runs pass at commit a308cf0.

   * - R18
     - A stale command could move the newer message on a reused handle.
     - Message X (handle h, generation g) is spilled, h is freed and taken
       by message Y, and X's move command arrives afterwards.
     - serious
     - None needed. Each handle's generation advances at every free (R12),
       so X's command finds h stored with another generation and gets
       ERROR reason 4, and Y is untouched.
     - ``test=stale_cmd``, phase ``stale_after_reuse``.
   * - R19
     - A message that found the CAM full was lost.
     - A 17th multi-packet message arrives while 16 are still arriving.
       Its first packet was dropped with DROPPED reason 3 and its later
       packets with reason 4, so the matcher never saw it.
     - serious
     - The message's beats go to the overflow ring as tagged ring beats
       (DMA kind 3) that carry source, sequence and offset, and a TAGGED
       notice tells the matcher. Every later packet that finds no entry,
       including the tail of a packet cut by a core reset, goes the same
       way.
     - ``test=mixed_forward``, phase ``cam_full_tagged``.
   * - R20
     - The overflow ring was written without flow control.
     - The spill engine drains 300 stored messages into a 4 KB ring while
       the host reads slowly. The write offset passes the host's read
       offset and overwrites spilled messages that were not yet read.
     - serious
     - A ring read pointer that the host moves with a ring-release
       command. The spill engine reserves a message's space before its
       first beat and waits for it, and a tagged beat reserves its
       64 bytes at ingress, which stalls while the ring is full. A
       release that passes the write pointer gets ERROR reason 6.
     - ``test=spill_fill``, phase ``ring_full``.
   * - R21
     - The fix of R13 asked the matcher to withdraw a presented command,
       which the valid/ready rule forbids.
     - A matcher that keeps its command presented across a core reset, as
       the handshake requires, has it accepted when ``mcmd_ready`` rises,
       and it moves the new message that took the same handle,
       generation and head.
     - serious
     - After a core reset every move, discard and ring release gets
       ERROR reason 5 until the matcher sends a reset acknowledge
       (opcode 0). The exception to the handshake is gone.
     - ``test=reset_core``, phase ``held_command``.
   * - R22
     - A discard of a message still arriving had no stated outcome for its
       later beats.
     - A discard closes the entry of a message whose last packet is still
       to come, and the following beats meet an entry that the plan's
       four kinds do not describe.
     - minor
     - None needed in the design, which already throws the beats away and
       sends MOVED with the discard flag after the last one. The
       specification names it as a fifth kind, DROP.
     - ``test=mixed_forward``, phase ``discard_arriving``.
   * - R23
     - The longest messages were refused.
     - Messages of 65,473 to 65,535 bytes, legal in the 16-bit length
       field, were dropped with DROPPED reason 2. Accepting them also
       needs a wider ring advance, because the spill engine's 16-bit one
       wraps to zero for a 65,535-byte message.
     - serious
     - Every length from 1 to 65,535 bytes (1 to 1,024 beats) is
       accepted, and every length and beat count holds 1,024 beats.
     - ``test=spill_fill``, phase ``longest_messages``, with 65,472,
       65,473 and 65,535 bytes.

   * - R24
     - Ring space reserved for the tail of a spilled message still
       arriving blocks every later release, and ingress can stall for
       good.
     - Message A is spilled after its first packet, and its whole length
       is reserved. Tagged beats of other messages fill the rest of the
       ring and are received, but the host cannot release past A's
       unwritten tail. The next tagged beat stalls ingress, and A's next
       packet waits behind it on the link. Found by both models as CE7.
     - serious
     - A spill closes a message still arriving at its claim and reserves
       ring space for the stored beats only. Once they are in egress it
       frees the handle and removes the CAM entry, so the later beats find
       no entry and leave as tagged ring beats, each reserving its 64 bytes
       at ingress. No space waits for a beat that has not arrived. SPILLED
       gives the bytes written at its ring offset, with the message's
       source and sequence, and the CAM kind SPILL is gone. This is the
       rule that the models check as D18 (Protocol models).
     - ``test=spill_fill``, phase ``ce7_ring_tail``: the CAM filled with
       long messages, one of them spilled after its first packet, its next
       packet held back and tagged traffic sent until the ring is full,
       and a second spill while a packet arrives. It passes at commit
       e080937, with all twelve runs. ``make model``, runs
       ``messages_tail`` and ``pipeline_tail``.

Later findings are added as rows of this table, and any later change to the
architecture is reviewed the same way before it is built.
