Pauri-UMB plan
==============

The unexpected-message buffer (UMB) of our 400 Gb/s NIC stores eager
packets whose receive has not been posted yet. They come from the packet
parser on a 512-bit ingress stream. When the matcher finds the receive, it
sends a match command, and the block streams the stored message to the DMA
engine on a 512-bit stream, followed by any packets of the message that are
still arriving. When the store runs full, a spill engine sends the oldest
messages to an overflow ring in host memory.

The block is built in ASAP7 at 1.05 GHz as a top level, ``umb``, with four
copies of one hardened partition, ``umb_bank``. Each partition is a payload
bank of eight SRAM macros with its write queue and arbiter. The top holds
the rest: ingress and classification, the chunk allocator, the link table,
the unexpected-message table (UMT), the mover, the spill engine, the read
scheduler, egress, notices and configuration. The ports, formats, registers
and the outcome wherever two requests meet are given in the Pauri-UMB
interface specification, and this plan does not repeat them.

Every figure on this page is a plan figure unless it says otherwise. None
has been measured yet. Measured figures are added by the run records, and
a figure that rests on the SRAMs' typical-only Liberty or on the
partition's timing abstract is marked as an estimate.

Data flow
---------

A beat enters through a two-entry skid buffer with a registered
``in_tready``. Classification looks up the beat's source and message
sequence in the redirect CAM and decides, once per packet, whether the
packet is stored, forwarded to a user buffer, forwarded to the overflow
ring, dropped, or taken as configuration accesses. A stored beat gets a row
in one of the four banks and travels there on the write bus. A forwarded
beat also rides the write bus, which ends at egress, and leaves on the DMA
stream.

Chunks and banks
~~~~~~~~~~~~~~~~

The store is 512 chunks of 256 bytes, four beats each. Chunk ``c`` lies
wholly in bank ``c[1:0]``, at rows ``{c[8:2], beat[1:0]}``. For example,
chunk 37 (binary 0_0010_0101) is in bank 1 at rows 36 to 39. A bank holds
512 rows of 512 bits in eight 256x128 macros. Slice ``s`` holds data bits
``128s`` to ``128s+127`` of a row, and group ``g`` holds the rows with
``row[8] = g``, so one row access enables the four macros of one group.

The allocator keeps a 512-bit free bitmap with one candidate chunk per
bank. It hands out the next bank in rotation that has a free chunk, and it
allocates and clears the bit in one cycle, because back-to-back 64-byte
messages need a new chunk every cycle. A long message therefore writes four
beats into one bank and moves on to the next, and both ingress and the
mover spread their accesses over the four banks. Only the last beat of a
message may be partial.

Each chunk has one word in the link table: next chunk, byte count, head and
last flags, and the handle and generation of the message that owns it.
Even chunks are in one link macro and odd chunks in the other. The
allocator rotates through the banks, and the bank is the chunk's low two
bits, so the two macros share the load.

Inside a bank, a write first enters the input register and then the write
queue of ``WQ_DEPTH`` entries. The top holds ``WQ_DEPTH`` credits for each
bank and gets one back for every queued write that reaches the SRAMs. A
read always wins over the queue in the base revision. It is refused with a
NACK only when its row matches a write that is still in the bank's input
register or queue, and in that cycle the head of the queue is written, so
each refusal drains the queue by one entry. A read never waits in the bank,
so it returns after a fixed number of cycles, with data or with the NACK,
and the top replays a refused read. The queue also drains in any cycle in
which no served read uses the same group of macros.

Handles and generations
~~~~~~~~~~~~~~~~~~~~~~~

A new message takes one of 256 UMT handles from a circular allocator.
Each handle keeps its own four-bit generation, which advances every time
the handle is freed, so a handle comes back with the same generation only
after 16 reuses of that handle. The architecture first took the
allocator's wrap count as the generation, but the message model showed
that a handle skipped while busy then returns with its old generation after
a single reuse (review finding R12). Each handle has a
two-bit state in flops, cleared by the core reset. It is free, picked (taken
into the allocator's queue and not yet stored), stored, or busy (claimed by
the mover or the spill engine, which no unit needs to tell apart). A picked
handle reads as free to every unit but the allocator. The mover and the
spill engine claim a handle by a test-and-set of that state in one cycle,
so only one of them can own it.

Two picked handles wait in a queue. In every cycle a scanner copies the
free flags of one group of 16 handles and picks the lowest of them in the
next cycle. It copies the rest of the last pick's group while that may
hold a free handle above the pick, else the first group above it that a
registered summary of the 16 groups shows with a free handle, else the
lowest such group as a wrap. Frees that the copy cannot show yet are
caught from the free ports. A pick rests on free flags at most two cycles
old, and a wrap needs no cycle of its own, so at the line rate the queue
never runs dry.

The ARRIVED notice gives the matcher the handle, its generation and the
head chunk, and the match command brings all three back. The mover checks
them against the handle's state and against the message's UMT word B,
which it also needs for the length, source and sequence that every DMA
beat carries. The first plan checked the head chunk's link word instead,
but a freed chunk keeps its old link word (review finding R15). To keep
UMT reads off the move path, the mover holds a copy of word B for the last
16 allocations, indexed by the handle's low four bits, and reads the macro
only for an older message. A command waits in the check until the word
that it asked for is back, and if its handle is allocated again
meanwhile, it reads the word again, so it is always compared with the
handle's current message. For example, if handle 7 of generation 3 is
spilled and handle 7 is then reused as generation 4, a late command for
(7, 3) fails the generation check and is answered with an ERROR notice.

The UMT is written once when a message opens (word A with the match bits on
one macro, word B with source, sequence, length, head, tail, generation and
state on the other) and once more when a multi-packet message closes. It
is read by the spill engine, by the announcement that follows a matcher
reset, by the mover for a command that misses its copy, and by
classification for the length of a message whose CAM entry expires.

Redirect CAM
~~~~~~~~~~~~

The redirect CAM has 16 entries keyed by source and message sequence. A
message of several packets holds an entry from its first beat until its
last, or until its USER or DROP entry expires, and the entry's kind says
where the next beats go.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - kind
     - later beats of the message
   * - STORE
     - are appended to the chain of the message's handle
   * - HOLD
     - stall ingress until the entry changes
   * - USER
     - are forwarded to the user buffer with the match command's context
   * - DROP
     - are thrown away after a discard, and the last one frees the entry

A message that completes in one packet never takes an entry. When the mover
or the spill engine reaches the last beat that it can see of a message that
is still arriving, it asks classification to close the entry.
Classification sets HOLD and returns the final tail, so no later beat is
stored. The engine reads the stored beats that remain and, once the last of
them is in egress, the mover sets the entry to USER and the spill engine
removes it. A forwarded beat can then never overtake a stored one. The
HOLD stall is bounded because the engine never waits on ingress to finish.

The architecture's fourth kind, SPILL, which forwarded a spilled message's
later beats into ring space reserved for them at the claim, is no longer
used. That space could only be written once the tail arrived, and the host
could not release past it, so tagged beats filling the rest of the ring
stalled ingress for good, with the tail waiting on the link behind them
(review finding R24). A spilled message's later beats now find no entry
and leave as tagged ring beats, each reserving its space at ingress.

Mover and spill engine
~~~~~~~~~~~~~~~~~~~~~~

The mover takes match commands in order. For a move it checks the command
against word B, claims the handle, and walks the chain, issuing one beat
read per cycle to the read scheduler. A new walk starts only once the last
walk's link read has been granted, so each link word goes to the walk that
read it. A chunk is freed when all its beats
have returned without a NACK. When the message is still arriving, the mover
closes its CAM entry as above, so the later packets go straight to the user
buffer in order. A MOVED notice follows once every beat has left. A discard
frees the message without sending it.

The spill engine works the same way towards the overflow ring. It runs
while the used chunks exceed ``CHUNK_THRESHOLD`` or the used handles exceed
``HANDLE_THRESHOLD`` (or while the drain bit is set), takes the oldest
stored message by allocation order, claims it like a move, and issues a
SPILLED notice at the end. It closes the entry of a message still arriving
at the claim, so the stored beats are known, and reserves ring space for
those beats only. Age is kept as a four-bit epoch per handle (the
allocator's wrap count) plus the handle number, which is exact except
among the messages of the newest epoch once a wrap has been merged into it
(see the interface specification, Spill engine, Age order). An earlier
design held the allocator at such a wrap and let the spill engine drain the
old epoch, which spilled messages with both thresholds out of reach.

Classification counts the stored messages of each epoch, so that the spill
engine knows the oldest one. A claim takes its message out of the count of
its epoch, and the claim brings that epoch along: the mover's from word B,
which holds the epoch beside the generation, and the spill engine's from
the epoch that it searched. No claim has to read the 256 epochs.

Read scheduler and return buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read scheduler issues one read per cycle for the mover or the spill
engine, from a register at the centre of the strip. Each read takes a slot
of the eight-slot return buffer, and the slot number is the read's tag.
Returns come back in a fixed number of cycles, and since at most one read is
issued per cycle, at most one bank returns in any cycle. The four returns
are therefore merged in one AND-OR mux, with every return bit held at zero
while ``rt_valid`` is low. The OR is built in two stages from the west
(``umb_return_stage``), which synthesis keeps apart: the first joins
``u_bank1``'s return to ``u_bank0``'s, the second ``u_bank2``'s and
``u_bank3``'s to that bus. A NACKed return is replayed into the same slot,
and the slots are released in order into egress.

A beat becomes visible to the mover and the spill engine no earlier than
the cycle in which its write reaches the bank's input register, so a read
can never overtake the write that it depends on. A chunk is freed only when
all its beats have returned without a NACK, so a replayed read can never
see a reused chunk.

Egress runs
~~~~~~~~~~~

The DMA stream is a series of runs, each a set of consecutive beats of one
message from one source: the mover, the spill engine, the forward path from
the write bus, or a configuration read-back. Egress switches between
sources only at the end of a run. The mover and the spill engine end a run
at the last beat that is visible to them, and no run is ever held open for
a beat that still sits behind another source's beat on the write bus.
Otherwise a forwarded beat of one message, waiting in egress for the run to
end, would block the beat that the run is waiting for.

Notices and commands
~~~~~~~~~~~~~~~~~~~~

Notices (ARRIVED, MOVED, SPILLED, DROPPED, ERROR, RESET and TAGGED) cross
into the ``match_clk`` domain through a Gray-pointer FIFO, two 128-bit
notices per completion transfer. Match commands (move, discard, ring
release and reset acknowledge) come in through a second FIFO. These two
FIFOs and the reset status are the only places where the two clocks meet.

Special cases
-------------

Full CAM
   When all 16 entries are busy, a new multi-packet message is not
   dropped. A stall would block the very packets whose last beats free the
   entries, so its beats go straight to the overflow ring as tagged ring
   beats, each carrying source, sequence and offset, and a TAGGED notice
   gives the matcher its match bits. The host reassembles the message from
   the tags. Any later packet that finds no entry, such as the tail of a
   spilled message or of a packet cut by a core reset, is tagged the same
   way, so nothing of a message is lost for lack of an entry (review
   finding R19).

Ring space
   The overflow ring has a write pointer and a read pointer that the host
   moves with a ring-release command. The spill engine reserves the stored
   beats of a message before its first beat leaves, and a tagged beat
   reserves 64 bytes at ingress, so nothing in the ring is overwritten
   before the host has read it (R20). No space waits for a beat that has
   not arrived, so the host can always release what has been reserved
   once it has received the beats (R24). A full ring stalls the spill engine
   and the tagged beats, and only the host's release, which arrives on the
   command port, clears it. The mover never needs ring space, so the
   command queue always drains and the release always reaches the block.

Core reset and held commands
   A matcher keeps a presented command across a core reset, as the
   handshake requires. After the reset every move, discard and ring
   release is refused with ERROR reason 5 until the matcher sends a reset
   acknowledge, so such a command can never act on a new message (R21).

No free handle or chunk
   Ingress stalls until the spill engine frees one, which it can do without
   ingress.

Move against spill
   The test-and-set makes exactly one claim win, and the mover wins when
   both come in the same cycle. The loser's command gets ERROR (busy), or
   the spill engine goes on to the next oldest message.

Stale command
   A command whose handle is not stored, or whose generation or head chunk
   does not match, gets an ERROR notice and changes nothing. The
   generation tells an old message from a new one on the same handle until
   that handle has been reused 16 times. With the allocator going round all
   256 handles, that is at least 16 x 256 = 4,096 allocations after the
   handle was given out, or 3.9 us with 64-byte messages arriving at one
   per cycle. A command that waits in the block
   longer than that, behind several long moves while the spill engine frees
   thousands of handles, and whose head chunk has been given to the new
   owner as well, would move the wrong message. Nothing bounds that wait
   yet. The command FIFO's depth and the read scheduler's share between
   the mover and the spill engine decide it, and this is an open item.

Lost tail
   A message whose last packet never arrives keeps a STORE or HOLD entry
   until it is moved, discarded or spilled, or the core is reset, and the
   occupancy register shows it. A USER or DROP entry expires instead.
   Classification keeps a prescaler that ticks every 32,768 cycles and a
   recent flag per entry, set by each beat through the entry and by the
   open. A tick that finds a USER or DROP entry with its flag clear holds
   ingress, lets the beat already in stage L issue, and then releases
   each such entry through the last beat's own path while L is empty. The
   field select points at the entry, and MOVED leaves through the
   discard's notice branch with the length read from UMT word B and the
   tail-lost bit set. The tail free returns the handle a cycle after the
   notice is queued, so the handle cannot come back with the same
   generation before its MOVED. Each entry takes about three cycles. A
   later packet of the message finds no entry and is tagged. A tick with
   nothing to expire only clears the flags, so traffic without lost tails
   never sees the hold.

   A moved message's last forwarded beats may still wait for
   ``dma_tready`` in the write bus register or in egress when its entry
   expires, and its MOVED must not pass them. Once L and the write bus
   register are both empty, the sweep therefore marks the stream in egress
   (``expiry_mark``). Egress loads a two-bit count with the beats then in
   its output buffer, less any that leaves in that cycle, counts it down at
   each transfer, and raises ``expiry_mark_clear`` at zero. A move's
   release waits for it. A discard has no DMA beats and does not wait.
   Beats that enter egress after the mark, such as a mover run, never delay
   the release, and ingress is held, so no forwarded beat follows the mark
   and one mark serves every entry of the sweep. With the stream flowing
   the mark costs a few cycles. For example, when the one-beat middle
   packet of a moved message still waits at the DMA port under a low
   ``dma_tready``, its MOVED leaves a few cycles after that beat transfers,
   and ingress stays held until then. A tick that comes before the sweep
   ends is skipped, so the next tick can follow the sweep's end closely.
   Each entry therefore has a second flag, set with the recent flag from
   the tick's cycle to the sweep's end, and the sweep's end clears only the
   recent flags without it. An entry opened or reached by a beat during a
   long sweep keeps its flag past the sweep and expires at the earliest a
   full tick period later, and a stall that outlasts a tick makes every
   other entry expire later. The second flag costs 16 flops.

Refused reads
   A NACK costs the replayed beat one more round trip. The slot stays
   reserved, and later returns wait in the buffer behind it.

Configuration
   Configuration packets are handled in ingress order with the data beats
   around them, and a read-back leaves as a run of one beat on the DMA
   stream. A write acts in its first cycle in classification and issues in
   its second, because the spill engine's ring pointers and the ring mask
   take it a cycle later, so the next beat of any kind sees its effect.

Memories and units
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - memory
     - macro
     - copies
     - contents
   * - payload
     - ``fakeram_256x128``
     - 8 per bank, 32 in all
     - 512 rows of 512 bits per bank, by slice and group
   * - link table
     - ``fakeram7_256x32``
     - 2 at the top
     - one word per chunk, even and odd chunks apart
   * - UMT
     - ``fakeram_256x64``
     - 2 at the top
     - words A and B of every handle, one word on each macro

The macros come from the ASAP7 platform. Each has all its signal pins on M4
along one side edge (267 on ``fakeram_256x128``), with the read data at the
south end, write data in the middle, and address, enables and clock at the
north end. Supply straps are on M4, and M1 to M4 are obstructed. Clock to
data is 218 ps, and setup and hold are 50 ps, from a Liberty file at the
typical corner only, so these are estimates. Sign-off derates such a macro
by 10% instead of 5%. A macro has no write mask and reads ``x`` when not
enabled, so every write is a whole row and read data is used only in the
cycle after an enabled read.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - level
     - module
     - function
   * - top
     - ``umb_ingress``
     - skid buffer, beat and configuration decode
   * - top
     - ``umb_classify``
     - CAM lookup and update, handle allocation and state, store, hold and
       forward decisions, close requests
   * - top
     - ``umb_chunk_alloc``
     - free bitmap, one-cycle allocate and clear, frees, occupancy
   * - top
     - ``umb_chain``
     - link-table and UMT ports and their arbitration (ingress first)
   * - top
     - ``umb_mover``
     - match commands, claim, chain walk, close, chunk free, MOVED
   * - top
     - ``umb_spill``
     - thresholds, oldest-first choice, drain to the ring, SPILLED
   * - top
     - ``umb_read_sched``
     - one read per cycle, return buffer, NACK replay, in-order release
   * - top
     - ``umb_egress``
     - DMA stream arbitration at run ends, two-entry output buffer, the
       expiry mark's count
   * - top
     - ``umb_notice``
     - notices, two per completion transfer
   * - top
     - ``umb_cfg``
     - registers, counters and read-back
   * - bank
     - ``umb_bank_wq``
     - write queue of ``WQ_DEPTH`` entries and write credits
   * - bank
     - ``umb_bank_arb``
     - read/write arbiter, read-after-write check, SRAM enables, NACK

SRAMs, clock gates and synchronizers sit behind the wrappers
``umb_sram_256x128``, ``umb_sram_256x64``, ``umb_sram_256x32``,
``umb_clock_gate``, ``umb_sync``, ``umb_reset_sync`` and ``umb_cdc_fifo``.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is about 176 by 161 um and has all its pins on the
north edge. The eight payload macros stand in one row along the south edge,
unrotated (R0 or MY), as four facing pairs, one pair per slice. The two
macros of a pair turn their pin edges towards a channel of about 10 um that
holds the slice's read mux, input drivers and hold buffers, and the backs
of neighbouring pairs abut. The arbiter sits at the north end of the
channels, next to the macros' address and enable pins. The write queue, the
input and output registers and the credit logic fill the band between the
macros and the north edge.

================================== =====================================
item                               figure
================================== =====================================
macro row width                    8 x 16.72 + 4 x 10 = 173.76 um
core                               176 x 161 = 28,336 um2
macro area                         8 x 16.72 x 84 = 11,236 um2 (40%)
band above the macros              176 x (161 - 84) = 13,552 um2
cell area at 52%                   0.52 x 28,336 - 11,236 = 3,499 um2
die                                core plus 2.16 um (eight rows) on
                                   each side, 180.3 x 165.3 um
================================== =====================================

The width is set by the macro row and leaves 1.1 um at each end. The height
makes the core near square and gives the band room for the write queue and
for the 1,064 pin wires that run down to the slices. At 52% the standard
cells get 3,499 um2, an average of 0.16 um2 for each of about 22,000 cells.
At depth 6 about 4,200 of them are flops (0.36 um2 each as ``SDFHx1``,
1,540 um2 in all), which leaves about 0.11 um2 for each other cell. Note
that the cells cover only about 20% of the area outside the macros. The
area is set by the macros and the pin wiring, not by the logic.

Partition pins
~~~~~~~~~~~~~~

The partition's ports are listed in the Pauri-UMB interface specification.
Counted by group:

==================================================== ======
group                                                pins
==================================================== ======
``core_clk``, ``core_rst_n``                         2
``wr_valid``, ``wr_addr``, ``wr_data``               1 + 9 + 512 = 522
``wr_credit``                                        1
``rd_valid``, ``rd_addr``, ``rd_tag``                1 + 9 + 3 = 13
``rt_valid``, ``rt_nack``, ``rt_tag``, ``rt_data``   1 + 1 + 3 + 512 = 517
``scan_en``, ``scan_in``, ``scan_out``               1 + 4 + 4 = 9
total                                                1,064
==================================================== ======

All 1,064 go on the north edge. A pin on a north edge must be on a vertical
layer, and the partition routes on M2 to M6, so the choice is M3 or M5. M4
and M6 are horizontal in this kit. M3 lies under the macros' obstructions
and is busy with the cells' own wiring, so we put every pin on M5. The
technology LEF gives M5 a pitch of 0.048 um (M4 0.048 um, M6 0.064 um).

=============================== ===================================
M5 pin pitch                    length of edge for 1,064 pins
=============================== ===================================
0.048 um, every track           51.1 um
0.096 um, every second track    102.1 um
0.144 um, every third track     153.2 um
=============================== ===================================

We place the pins at 0.144 um, every third M5 track. They take 153.2 um of
the 176 um core edge, and the tracks between them stay free for the
partition's M5 straps and for the top's wires. Every track would also fit
(51.1 um), but no track would then be left free in that span for straps or
for the router, so we don't do it. The pins are ordered by slice. A slice's
128 write bits and 128 return bits take 256 x 0.144 = 36.9 um above their
pair of macros, which is 2 x 16.72 + 10 = 43.4 um wide, so they run
straight down to it. The 40 control, clock and scan pins (5.8 um) sit at
the middle of the edge, where the backs of pairs 1 and 2 meet, and the
clock pin is among them. The other three edges have no pins, and the
supply pins are M6 shapes over the block, not edge pins.

Top level
~~~~~~~~~

The top die is a 3:1 rectangle with the four partitions in a row along its
south edge, ``u_bank0`` at the west to ``u_bank3`` at the east, separated
by plain 12 um channels. All top logic and the four top macros live in the
strip above them.

=============================== ===========================================
item                            figure
=============================== ===========================================
row of partitions               4 x 180.3 + 3 x 12 = 757.3 um
die width                       757.3 + 2 x 2.16 = 761.6, so 762 um
die height at 3:1               762 / 3 = 254 um
strip height                    254 - 2 x 2.16 - 165.3 = 84.4 um
strip area                      757.3 x 84.4 = 63,900 um2
top macros                      2 x 16.72 x 42 + 2 x 8.36 x 42 = 2,107 um2
=============================== ===========================================

A die of 750 by 250 um, the first figure, would be 11.6 um too narrow for
four partition dies, three channels and the top's own margins, so the die
is 762 by 254 um. The strip holds, from west to east, ingress and
classification above ``u_bank0``, the allocator, chain control, mover,
spill engine and the four top macros around the centre, and the return
buffer and egress above ``u_bank3``. The macros stand on the strip's north
edge in two pairs, the UMT pair west of the centre's ports and the
link-table pair east of them, each pair back to back with its pins facing
out, so that no macro's nets have to cross its partner on M6, the only
horizontal layer free over a macro. Its cells take about 5,500 um2
(estimate, 25,000 cells), under 12% of the strip with the macros. The
strip's height is set by the wiring, not by the cells. This order is
where the units' wires lead, but the placer is not fenced to it. Fences in
this order doubled the wire length and made setup worse in a trial
(run ``top_fences``), because classification exchanges about three times
as many nets with the mover and the spill engine as with ingress, and the
unfenced placement met setup with ideal clocks. Two 512-bit buses
run along it: the write bus from classification east to egress, dropping to
each partition, and the return bus, whose OR stages stand above the
partitions (one above ``u_bank1``, one between ``u_bank2`` and ``u_bank3``)
and which ends at the return buffer. Mapped as one four-input OR, the
merge stood at the strip's centre and the strip carried up to three
return buses (run ``seventh_pass``). On M4 and M6 the strip has
84.4 / 0.048 + 84.4 / 0.064 = 3,078 horizontal tracks, and the two buses
need about 1,040 of them.

Unrepeated, 570 um of M6 has an Elmore delay of 0.5 x 11.9 ohm/um x
0.176 fF/um x 570^2 = 0.34 ns, from the kit's layer RC, so both buses are
repeated about every 100 um. That is about 7 repeaters for each of their
1,040 wires. The longest one-cycle path at the top is the return from
``u_bank0`` to the return buffer above ``u_bank3``, about 570 um, and it
must fit in the top's 0.55 ns share (below). If it doesn't, a repeater
stage is added, as the read-latency table allows.

Top signals route on M2 to M7, and M8 and M9 carry only power. The top's
pins:

======= ========================================================= =====
edge    ports                                                     pins
======= ========================================================= =====
west    ``in_tvalid``, ``in_tready``, ``in_tdata``, ``in_tkeep``,  707
        ``in_tlast``, ``in_tuser`` (1 + 1 + 512 + 64 + 1 + 128)
east    ``dma_*``, the same widths                                707
north   clocks and resets (4), ``mcmd_*`` (1 + 1 + 64),            395
        ``cpl_*`` (1 + 1 + 256), ``scan_en``, ``scan_in[32:0]``,
        ``scan_out[32:0]`` (1 + 33 + 33)
south   none                                                      0
======= ========================================================= =====

The west and east pins sit on horizontal layers at the height of the strip:
354 on M4 at 0.096 um (34.0 um) and 353 on M6 at 0.128 um (45.2 um), both
within the strip's 84.4 um. The north pins sit at the centre of the north
edge on M7 at 0.128 um, 50.6 um in all.

Read latency
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - read issued from the scheduler's register (top, centre of the strip)
   * - 1
     - bank input register
   * - 2
     - SRAM address and enables captured
   * - 3
     - SRAM data through the group mux into the bank output register
   * - 4
     - OR-merged return captured at the top

Four cycles are planned. A repeater stage on the top's request wires, one
on its return wires, or an SRAM output register may each add one cycle, and
every bank must have the same depth. The limit is seven cycles, because the
DMA engine's credit pool is sized to it. The path into edge 3 starts with
the SRAM's 218 ps clock to data, so that edge's timing is an estimate.

A return-buffer slot is reserved when a read issues at edge 0 and is freed
when the beat moves on into egress, no earlier than edge L + 1 for a
latency of L. The scheduler sees the free slot in the cycle after, so the
slot takes its next read at edge L + 2, and one read per cycle needs L + 2
slots. That is 6 at the planned latency, and eight slots keep the mover at
one beat per cycle up to a latency of 6. At the limit of 7 the mover
reaches 8 of every 9 cycles, so a 4 KB move would take about 72 cycles.
With five slots, the bench's 4 KB move took 76 cycles instead of 64
(commit a308cf0 with ``TAGS`` set to 5). Six slots would save about 1,650
logic cells but would leave no room for a repeater stage. When
``dma_tready`` falls, the buffer fills and the scheduler stops issuing, and
every read in flight still has its slot.

Timing budgets
--------------

Both clocks have the specification's uncertainty of 30 ps for setup and
8 ps for hold, and port delays count from the mean clock arrival at the
registers.

=============================== ========== ================ ==============
interface                       clock      port delay (ns)  left inside
=============================== ========== ================ ==============
ingress ``in_*``                core_clk   0.38             0.572
DMA stream ``dma_*``            core_clk   0.50             0.452
match commands ``mcmd_*``       match_clk  0.45             0.661
completions ``cpl_*``           match_clk  0.45             0.661
=============================== ========== ================ ==============

Each ready uses its own interface's figure. The time left inside holds
the path from the pin to the first register, or from the last register to
the pin, with the uncertainty.

A path across the partition boundary runs from a register at one level to
a register at the other. We split its 0.952 ns cycle three ways.

=============================================================== =========
share                                                           ns
=============================================================== =========
top: its register, the wire to the partition pin, uncertainty   0.55
partition: pin to its port register (or back), uncertainty      0.25
kept for skew and clock OCV between the levels                  0.15
sum                                                             0.95
=============================================================== =========

The kept 0.15 ns covers 100 ps of skew plus the 5% OCV derates on the
clock paths that the two registers do not share, about 350 ps on each
side: 100 + 0.05 x (350 + 350) = 135 ps. The partition's SDC therefore sets
input and output delays of 0.952 - 0.25 = 0.70 ns against its mean clock
arrival. An earlier split of 0.65 and 0.30 ns used the whole cycle and left
nothing for uncertainty, skew or OCV, so flat timing would fail while both
levels passed alone. Sign-off times each level on its own, the top against
the partition's timing model, so the boundary figures at the top are
estimates until our flat timing across both levels runs at SS and FF.

Clocks
------

``core_clk`` runs at 1.05 GHz (0.952 ns) and clocks all logic and all
SRAMs. ``match_clk`` runs at 0.9 GHz (1.111 ns), asynchronous to it, and
clocks only the matcher's halves of the two FIFOs and the ``mcmd_*`` and
``cpl_*`` registers.

The clock insertion from the block's clock port to any flop or SRAM may be
at most 600 ps, so that it balances with the parser and the DMA engine,
which are built to the same figure. ``core_clk`` enters at the centre of
the north edge and runs on a trunk along the strip, with a tap down to each
partition's clock pin at the middle of its north edge.

=============================================== =========
stage                                           ps
=============================================== =========
port to each partition's clock pin (top)        250
partition pin to its flops and SRAMs            300
sum, against the limit of 600                   550
=============================================== =========

The 50 ps left also absorbs the 5% late derate at SS (1.05 x 550 =
578 ps). The top's own flops are balanced to the partitions' latency, about
550 ps, and the skew must stay within 100 ps over every flop and SRAM of
both levels. Sign-off measures latency and skew per level on the level's
own registers, so the figure across both levels comes from our flat timing.
Figures that include SRAM clock pins are estimates.

At the top ``core_clk`` runs on a trunk of our own, a one-dimensional H-tree
of BUFx16f (SLVT) along the strip. The root sits below the port, two
repeaters drive the quarter points, and two more levels split at the eighth
and sixteenth points, so each of the eight taps sees the same five buffers
and the same wire. Every flop goes to its nearest tap, and the tree builder
finishes each tap and each gated net. The clock gates are taken off the
taps first: they are grouped by place, up to twelve on a BUFx12f feeder,
and up to eight feeders share a driver on the tap's parent, one stage
early, since a gate and the tree below it take about as long as a tap's own
subtree. After the tree, BUFx4 delay buffers go ahead of each tap's and
each feeder's group of flops until every group's mean arrival is near the
latest group's.

Two steps come around it. Before it, every clock gate with more than 64
flops is split by place into copies with the same clock, enable and test
enable, so that no gate needs more than about two levels below it and its
enable keeps most of the cycle. After it, the SRAMs and the partitions are
hung on the trunk by branches of their own, each tapped where it brings
the macro or the partition's flops to the registers' mean arrival (for a
partition, the tap is early by the insertion delay that its view states).
The trunk's nets above its taps take a rule of double width and double
spacing: on the third pass, built to the placement estimate with plain
wires, the taps lay within 13 ps of each other before routing and from
272 to 386 ps after it, where the western and middle trunk nets were
routed long through the congested strip (run ``top_third_pass``).
On the final RTL's placement the top's registers, match_clk's included,
are then clocked 239 to 581 ps after their ports at SS, mean 426 ps, where
the stock tree gave 239 to 723 ps, mean 617 ps (run records of the core_clk
trunk and of the top's first routed pass). Flops behind two gates, such as classify's, come last, and the
partitions' pins land up to 54 ps off their target, since only the trunk's
first levels reach them. The 72 flops of classify's lookup register that
synthesis names after the outputs they drive had such a second gate, from
synthesis, until the fourth pass; they are now kept off it by name, as the
rest of that register is.

The two clocks meet only in the two Gray-pointer FIFOs and in the reset
synchronizers. Those crossings are bounded with ``set_max_delay
-ignore_clock_latency`` of 0.952 ns, the shorter period, and their hold
checks are false, so the Gray pointer bits stay within one cycle of each
other. We use no clock groups, because they would remove the bound.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate is clocked ahead of its own flops by the delay of the subtree
behind it, so its enable has that much less of the cycle than a flop's data
input. The top's first clock tree put the gates 130 to 320 ps ahead (run
record of the top's clock tree), and the setup misses that remained ended
at gate enables and at registers behind the widest gates. We therefore
keep late signals off the enables:

- Egress holds the DMA beats in two entries that are written in turn at
  each push, and the head is selected onto the ports. ``dma_tready``, which
  arrives 0.5 ns into the cycle, only moves the read pointer and the valid
  flops. The read pointer is kept in twelve copies, one for every 64
  output bits and one for the byte enables, so that each drives about 64
  selects and the ports' output budget is met from a flop near them.
- An entry of egress's notice queue is written whenever the head holds a
  final beat, whether it leaves or not. The entry at the write pointer is
  always free then, because the reservation of final beats leaves at most
  three notices in the queue while one is in the buffer.
- A CAM entry loads the fields of a new message in every cycle while it is
  the allocation candidate. The candidate is never valid and moves on in
  the cycle that allocates it.
- Stage L registers, with its beat, the packet's activity, drop flag and
  entry as the beat will see them, and the lookup's results. A beat enters
  L only when L is empty or its beat issues, and only an issue changes
  these, so they are known without the issue decision. The lookup's results
  follow a spill's removal of an entry, as the hit itself does.

- The lookup register's gate opens whenever ingress offers a beat, and L
  holds a beat that does not issue by a select on its flops, which the
  issue decision reaches in a whole cycle. Synthesis, which gates every
  enabled group of 16 flops or more, is told to leave L's registers out
  (the top's clock-gate exclusions), since it would otherwise turn the
  select back into a gate on the same decision. The selects cost about
  1,800 cells at synthesis.
- An ingress entry at the write pointer loads the input in every cycle in
  which ``in_tready`` is high, whether a beat is offered or not. It is
  always free then, because ``in_tready`` is registered and low while both
  entries are full. ``in_tvalid``, which arrives 380 ps into the cycle,
  only moves the write pointer and the count. The old enable, the push at
  the write pointer, read -156 ps in the top's clock tree stage on the
  final RTL (4c9e8c0, SS, placement parasitics). While the buffer is empty
  the head now shows the last cycle's input instead of an old beat, so
  nothing may use the head while ``beat_valid`` is low.
- A slot of the read scheduler's return buffer that waits for its return
  loads the merged return bus in every cycle, so the last value that it
  takes before it turns ready is its own return. The returns come from the
  partitions' pins late in the cycle and only set the slot's ready and
  replay flops. This relies on every return finding its slot waiting,
  which holds because a partition answers each read exactly once, three
  cycles after it (the assertion in the scheduler checks it). The old
  enable, a valid return without a NACK for the slot, read -187 ps in the
  same run. The released data now follows the returns while the head slot
  is not ready, and egress takes it only with ``release_valid``.

Resets and modes
----------------

Each reset port is synchronized in its own domain and, through a second
synchronizer, carried into the other domain. Every flop uses the
synchronized reset synchronously, because the kit's scan flops have no
asynchronous reset. Each FIFO is reset as a unit. While either reset is
seen, both sides hold their pointers at zero with valid and ready low, and
they leave reset together. Every reset reaches both sides of a FIFO
through a two-stage synchronizer, as the Gray pointers do, so a side goes
quiet before the other side's cleared pointer can pass its pointer
synchronizer. This needs the two clocks to be less than a factor of two
apart. The core logic keeps its own eight-stage synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while it is asserted
     - when it ends
   * - ``core_rst_n`` alone
     - ``in_tready``, ``dma_tvalid``, ``mcmd_ready`` and ``cpl_valid`` are
       low. ``mcmd_ready`` falls before the core logic enters reset. The
       partitions are in reset too.
     - Every handle is free, and the store and the CAM are empty. The
       first notice is RESET, and ``mcmd_ready`` stays low until it has
       been taken.
   * - ``match_rst_n`` alone
     - ``mcmd_ready`` and ``cpl_valid`` are low, and the FIFOs' contents
       are lost. The core goes on until a notice has to wait, then ingress
       stalls.
     - The core announces every stored handle again with an ARRIVED
       notice, in handle order, from the UMT.
   * - both, overlapping
     - as for each alone
     - RESET is the first notice once both have ended, and ``mcmd_ready``
       stays low until it has been taken.

The rule behind these is that no port accepts a transfer while the logic
behind it is in reset. Every ready and valid at a port is forced low by the
synchronized reset of the domain behind it, and at the FIFOs by both.

``mcmd_ready`` must fall before the core logic enters reset, or a command
could be taken into a FIFO whose reader is in reset. On the match side the
core reset passes two synchronizer stages and the ready register, and one
more cycle may pass while the first stage resolves, which takes at most
4 x 1.111 = 4.44 ns. The core's own synchronizer has eight stages, so the
core logic enters reset no earlier than 7 x 0.952 = 6.66 ns after the port
falls. A reset must be held for at least sixteen cycles of the slower clock
(17.8 ns), as the interface states, so that both domains see it.

The banks take ``core_rst_n`` from the top's synchronizer and register it at
their pin like every other port, so a bank leaves reset one cycle after the
top's core logic. A beat accepted in the first cycle after reset passes the
skid buffer, classification and the write-bus register before it reaches a
bank, so no write or read can reach a bank that is still in reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 10 ns (100 MHz).

Scan
~~~~

Every chain holds the flops of one clock domain, so no chain needs a
lockup latch, and at most about 1,500 flops, so a load takes 1,500 x 10 ns
= 15 us at 100 MHz.

============================== ======= ================================
chains                         number  flops per chain
============================== ======= ================================
each partition, ``core_clk``   4       4,200 / 4 = 1,050 at depth 6,
                                       5,230 / 4 = 1,310 at depth 8
top, ``core_clk``              16      21,300 / 16 = 1,330 at the
                                       first synthesis
top, ``match_clk``             1       about 570 (the command FIFO's
                                       8 x 65 storage bits and control)
total at the top's ports       33      4 x 4 + 16 + 1
============================== ======= ================================

The chain numbering at the ports is given in the Pauri-UMB interface
specification. The nine top chains first planned held only 13,500 flops,
far short of the top's 21,800 at its first synthesis (review finding
R17), so the top has sixteen. They hold up to 24,000 flops.

Power grid and IR drop
----------------------

Each partition has M1 rails with M2 rails over them, M5 and M6 straps,
and its supply pins on M6. The M2 rails were added after the first
sign-off of the partition, whose drop of 1.32% stood at SRAM clock buffers
on M1 rail stubs and whose via stacks lacked M2 end-caps (run
``bank_grid``).
The M5 straps cross the macros and join their M4 straps. The top adds M7
straps over everything (0.544 um wide, 10.8 um apart) and an M8 and M9
mesh (1.6 um wide, 10.8 um apart), and joins the partitions' M6 pins from
M7. The mesh stood 21.6 um apart until the top's third pass, whose
cells next to the partitions dropped 3.30% on the top's grid alone
(run ``top_third_pass``); M8 and M9 carry no signals, so halving the
pitch costs no routing.

The drops of the two levels add, so the specification's 2.5% per rail is
divided between them. At the typical corner's 0.7 V the split is as
follows.

=========================== ====== =======
level                       share  mV
=========================== ====== =======
partition, from its M6 pins 0.7%   4.9
top, down to those pins     1.8%   12.6
sum                         2.5%   17.5
=========================== ====== =======

The block is fed from the chip's flip-chip bump array above it. Bumps
stand on a 50 um grid with VDD and VSS alternating as a checkerboard, so
each rail has a bump every 70 um on the diagonal, and each bump's 16 um pad
lands on the M9 strap of its own rail nearest to its centre. Sign-off of
the top takes each bump as three points 6 um apart along that strap. The
762 x 254 um die holds 75 bumps, 38 for VDD and 37 for VSS. The partition
is analyzed on its own from its M6 pins.

For IR analysis every macro is taken at full access: 3 mW for each
256x128 macro and 1.5 mW for each smaller one.

=========================== ====================== ==================
where                       macro power            current at 0.7 V
=========================== ====================== ==================
one partition               8 x 3 = 24 mW          34.3 mA
top macros                  4 x 1.5 = 6 mW         8.6 mA
whole block                 4 x 24 + 6 = 102 mW    145.7 mA
=========================== ====================== ==================

The logic's power is added from the testbench's sustained workload, which
has not run yet. The top's analysis takes each partition's current at its
M6 pins, so the top's figure rests on the partitions' own runs.

Throughput
----------

The core clock is the line rate on a 512-bit bus plus a third for chunk
bubbles and concurrent drain:

- 400 Gb/s / 512 bits = 0.781 G beats/s, and 0.781 x 4/3 = 1.04 GHz, so
  ``core_clk`` is 1.05 GHz.
- At line rate a beat arrives in 0.781 / 1.05 = 0.744 of the cycles.

The hardest load is back-to-back 64-byte messages, one beat each, so 0.744
messages per cycle, each moved or spilled once.

================================== ============================= ==========
resource                           demand                        capacity
================================== ============================= ==========
payload writes on the write bus    0.744 per cycle               1
payload reads from the scheduler   0.744 per cycle               1
link table, a write and a read     1.49 per cycle over 2 macros  2
UMT, both words at open            0.744 per cycle per macro     1
chunk allocation                   0.744 per cycle               1
notices, two per message           0.744 x 2 x 1.05 = 1.56 G/s   1.8 G/s
match commands                     0.744 x 1.05 = 0.78 G/s       0.9 G/s
================================== ============================= ==========

The UMT has 0.256 of its cycles left for the spill engine and
announcements, which is why the move path reads no UMT macro. Two notices
per completion transfer give 1.8 G notices/s at 0.9 GHz. With one per
transfer the block would be held to 0.9 / 1.56 = 58% of line rate.

With no other traffic, a 4 KB message is 4,096 / 64 = 64 beats, so it
enters in 64 cycles and is moved in 64 cycles from its first beat to its
last (61 ns), plus the read latency before the first. The testbench reports
both counts, and the specification's limit for each is 64.

Cells and the write-queue depth
-------------------------------

The write-queue depth per bank sets most of the partition's area. Each
entry holds a row and its address, 512 + 9 + 1 = 522 flops.

===================================== ============ ============ ============
partition flops                       depth 4      depth 6      depth 8
===================================== ============ ============ ============
input register (522 write + 13 read)  535          535          535
write queue, depth x 522              2,088        3,132        4,176
output register                       517          517          517
total                                 3,140        4,184        5,228
===================================== ============ ============ ============

Depth 4 holds the four writes of one chunk that meet four mover reads of
the same group of macros, which happens when ingress and the mover walk the
banks in step. The two more entries of depth 6 cover the credits on their
way back, since a ``wr_credit`` pulse is registered in the bank and again at
the top. A deeper queue only lowers the rate of ingress stalls when reads
keep winning. Accepted depths are 4 to 8, and 6 is planned. At the first
synthesis we keep the depth whose partition comes nearest to 22,000 cells
as placed, and record the counts in the runs table. Each entry adds its 522
flops and its share of the head mux, about 800 cells (estimate).

The top's registers come to about 12,000 flops:

====================================================== ==========
group                                                  flops
====================================================== ==========
ingress skid buffer, 2 x (512 + 128 + 1)               1,282
write-bus register with its forwarding fields          about 660
return capture register                                517
return buffer, 8 x 512                                 4,096
egress output buffer, 2 x 705                          1,410
redirect CAM, 16 entries of about 110 bits             about 1,760
handle states (256 x 2) and free bitmap (512)          1,024
FIFOs, counters, registers and control                 about 1,500
total                                                  about 12,250
====================================================== ==========

With about 7,000 repeaters on the two long buses and about 6,000 logic
cells, the top comes to about 25,000 cells. The first estimate of 18,000
cells leaves too little for the return buffer and the repeaters alone, so
we plan for 25,000. The specification's planned sizes for sign-off are
44,000 cells for the partition and 36,000 for the top, with the synthesized
logic allowed to reach 1.5 times those, so both plans are within them.

Synthesized size
~~~~~~~~~~~~~~~~

The first synthesis of the top was far over these figures. The flow's
synthesis (``make synth-umb``) gave 69,918 cells at commit 5f7ebc4, of
which 64,413 are logic cells as the size check counts them (buffers and
ties aside) and 21,014 are flops. The register estimate above missed about
9,000 flops, and the per-handle logic and the wide selects were not in it.
At commit a308cf0 the same synthesis gives 54,330 cells, 50,345 logic cells
and 20,893 flops, under the check's 54,000. These changes brought it there:

- Each claim brings its handle's epoch, so the per-epoch counts no longer
  reduce 256 handles.
- A handle picked into the allocator's queue has a state of its own, so the
  free-handle scan needs no masks, and each state bit follows from the
  events alone.
- Every wide select is a one-hot AND-OR. The kit has no multiplexer cell,
  and a mux on a binary index maps to about twice the cells.
- The flops that synthesis may use have only an inverted output, so the
  registers that drive ports, partition pins and macro pins hold their
  values inverted, which saves an inverter per bit.
- The mover's queue for ERROR and discard notices has two entries, since a
  full queue only holds back the next refused command or discard.

The return buffer keeps eight slots (see Read latency). The completion
FIFO keeps eight entries, because with four, ingress stalled for 202
cycles in the line-rate phase of ``test=small_msgs``.

The split by unit comes from a hierarchical synthesis with the same
libraries and settings. Its totals, which include the reset synchronizers,
are higher than the flat synthesis, which optimizes across units.

==================== ============= ============= =============
unit                 cells 5f7ebc4 cells a308cf0 flops a308cf0
==================== ============= ============= =============
``umb_classify``     26,242        18,969        6,120
``umb_read_sched``   9,457         9,377         4,691
``umb_mover``        8,988         6,744         2,920
``umb_egress``       7,044         5,625         1,582
``umb_spill``        5,046         4,051         435
completion FIFO      4,827         3,757         2,096
``umb_chunk_alloc``  3,943         2,962         625
``umb_ingress``      2,854         2,194         1,288
``umb_notice``       2,231         1,753         400
``umb_cfg``          1,358         1,358         218
command FIFO         1,361         1,102         568
``umb_chain``        244           243           7
total                73,652        58,192        20,969
==================== ============= ============= =============

ECO revision
------------

After the routed database is frozen, we take one functional ECO in the
bank partition. When the write queue has one free entry or none, the write
wins over a mover read at the arbiter, and the read is refused with a NACK.
The base revision, in which reads always win, ships first. The ECO waits
on the link layer's approval of the new backpressure budget and ships in
the next stepping, so both revisions are delivered. The top needs no
change, since it already replays refused reads. The change is about 40
gates and one flop on the arbiter's path to the SRAM enables, inside the
macro channels. Macros, pins, power grid and clock tree stay frozen, at
most 300 cells per partition may be added or moved, and the new flop joins
an existing clock leaf and scan chain. The ECO is a script on the routed
database. It is proved equivalent to the changed RTL and signed off again
in all four instances.
