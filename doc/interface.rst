Pauri-UMB interface specification
=================================

The unexpected-message buffer takes eager packets from the packet parser on
the ingress stream, stores those whose receive is not yet posted, and sends
each stored message to the DMA engine when the matcher finds its receive.
This page gives what is seen at the block's ports: the formats, the
registers, the order of events, and the outcome wherever two requests can
meet on one address or resource. The testbench and the reference model are
written from it. Sizes, budgets and the floorplan are in the Pauri-UMB plan.

All multi-bit fields are little-endian: bit 0 is the least significant bit
of a field, and byte ``i`` of a 512-bit data beat is ``tdata[8i+7:8i]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 12 52

   * - port
     - width
     - dir
     - clock
     - use
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.05 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``match_clk``
     - 1
     - in
     -
     - matcher clock, 0.9 GHz, asynchronous to ``core_clk``
   * - ``match_rst_n``
     - 1
     - in
     - async
     - matcher reset, active low, synchronized inside
   * - ``in_tvalid``, ``in_tready``
     - 1, 1
     - in, out
     - core
     - ingress handshake (AXI4-Stream)
   * - ``in_tdata``
     - 512
     - in
     - core
     - one 64-byte beat
   * - ``in_tkeep``
     - 64
     - in
     - core
     - ignored (see below)
   * - ``in_tlast``
     - 1
     - in
     - core
     - last beat of a packet
   * - ``in_tuser``
     - 128
     - in
     - core
     - beat descriptor
   * - ``dma_tvalid``, ``dma_tready``
     - 1, 1
     - out, in
     - core
     - DMA stream handshake (AXI4-Stream)
   * - ``dma_tdata``
     - 512
     - out
     - core
     - one 64-byte beat
   * - ``dma_tkeep``
     - 64
     - out
     - core
     - byte enables
   * - ``dma_tlast``
     - 1
     - out
     - core
     - last beat of a run
   * - ``dma_tuser``
     - 128
     - out
     - core
     - beat descriptor
   * - ``mcmd_valid``, ``mcmd_ready``
     - 1, 1
     - in, out
     - match
     - match command handshake
   * - ``mcmd_data``
     - 64
     - in
     - match
     - match command
   * - ``cpl_valid``, ``cpl_ready``
     - 1, 1
     - out, in
     - match
     - completion handshake
   * - ``cpl_data``
     - 256
     - out
     - match
     - two notice slots
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 33, 33
     - in, out
     - both
     - scan chains (see below)

Every handshake is the AXI4-Stream one: a transfer happens on a rising
clock edge at which both valid and ready are high. Once valid is high, the
data must not change and valid must not fall until the transfer. The block
keeps that rule on its own outputs and may lower a ready at any time, and
the matcher keeps it on ``mcmd_*`` across every reset of the core.

The scan chains are numbered as follows. Chains 0 to 15 hold the top's
``core_clk`` flops, chain 16 its ``match_clk`` flops, and chain
``17 + 4b + k`` is chain ``k`` of partition ``u_bank<b>``. The RTL ties
``scan_out`` low. The chains are stitched during layout.

Ingress stream
--------------

A message is known by its source and message sequence. It arrives as one
or more packets, each a run of consecutive beats that ends with
``in_tlast``. Every beat carries its descriptor in ``in_tuser``.

.. list-table:: ``in_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - 0 data, 1 configuration, any other value is dropped (reason 1)
   * - 15:4
     - source
     - source endpoint
   * - 31:16
     - sequence
     - message sequence number of that source
   * - 47:32
     - offset
     - byte offset of this beat in the message, a multiple of 64
   * - 63:48
     - length
     - message length in bytes, 1 to 65535
   * - 127:64
     - match
     - the message's 64 match bits, read on the beat at offset 0 only

The link layer keeps these rules, and the block relies on them:

- The packets of one message arrive in offset order. The first starts at
  offset 0 and the beats of a packet have offsets that grow by 64.
- Packets of different messages may interleave, but only at packet
  boundaries.
- A packet ends at the message's last beat (offset + 64 >= length) if it
  reaches it.
- Type, source, sequence and length are the same on every beat of a packet.

``in_tkeep`` is not used. Only a message's last beat may be partial, and
the block derives its byte enables from the length.

A message that arrives in one packet is a single-packet message. A message
of several packets is still arriving from its first beat until its last
beat has been accepted.

Classification
~~~~~~~~~~~~~~

Each packet is classified at its first beat, and every beat of the packet
follows that decision.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - packet
     - outcome
   * - type other than 0 or 1
     - dropped, DROPPED reason 1 (bad type)
   * - type 0, length 0, or offset not below length
     - dropped, DROPPED reason 2 (bad length)
   * - type 0, offset 0, message already known to the redirect CAM
     - dropped, DROPPED reason 6 (duplicate)
   * - type 0, offset 0, message of one beat (length 64 or less)
     - stored under a new handle, ARRIVED
   * - type 0, offset 0, longer message, CAM has a free entry
     - stored under a new handle, CAM entry of kind STORE, ARRIVED
   * - type 0, offset 0, longer message, all 16 CAM entries busy
     - TAGGED, and each beat goes to the DMA stream as a tagged ring beat
   * - type 0, offset not 0, no CAM entry for the message
     - each beat goes to the DMA stream as a tagged ring beat, with no
       notice
   * - type 0, offset not 0, CAM entry of any kind whose next expected
       offset differs
     - dropped, DROPPED reason 5 (out of order); the entry is unchanged
   * - type 0, offset not 0, entry of kind STORE
     - appended to the message's stored beats
   * - type 0, offset not 0, entry of kind HOLD
     - ingress stalls (``in_tready`` low) until the entry changes
   * - type 0, offset not 0, entry of kind USER
     - each beat goes to the DMA stream as a user-buffer beat with the
       match command's context
   * - type 0, offset not 0, entry of kind DROP
     - each beat is accepted and thrown away, with no DMA beat
   * - type 1
     - each beat is one configuration access

The rows for an entry's kind apply only to a packet at the entry's next
expected offset. An out-of-order packet is dropped with reason 5 whatever
its entry's kind, so one that meets a HOLD entry does not stall ingress.

Whether a packet completes its message is known only at the packet's
end, so every message longer than one beat takes a CAM entry at its first
beat when one is free, and a single-packet message frees it again after
its last beat. The entry is removed when its message's last beat is
classified, and a first beat classified two cycles later or after can
take it. A dropped packet's beats are all accepted and thrown away, and
one DROPPED notice reports the packet.

The entry's kind says where the later beats of its message go.

.. list-table:: CAM entry kinds
   :header-rows: 1
   :widths: 12 40 48

   * - kind
     - set by
     - later beats
   * - STORE
     - the message's first beat
     - stored, appended to the handle's chunks
   * - HOLD
     - a move, discard or spill that closes the entry
     - stall ingress until the entry changes or is removed
   * - USER
     - a move, once the stored beats are in egress
     - forwarded to the user buffer; the last one frees the entry and is
       followed by the MOVED notice
   * - DROP
     - a discard, once the stored beats have been read
     - thrown away; the last one frees the entry and is followed by the
       MOVED notice with the discard flag

A spill gives the entry no kind of its own. The spill engine closes the
entry to HOLD and removes it once the stored beats are in egress, so the
later beats of a spilled message find no entry (see Spill engine).

Nothing of a message is thrown away for lack of a CAM entry. A longer
message that finds every entry busy is sent, beat by beat as it arrives,
to the overflow ring as tagged ring beats. The matcher is told by a TAGGED
notice at the message's first beat, with no handle, and the host
reassembles the message from the source, sequence and offset that every
tagged beat carries. A later packet of a message that has no entry (one
that was tagged, the tail of a spilled message, the tail of a packet cut
by a core reset, or a tail that comes after its entry expired) is
forwarded the same way, with no notice. Each tagged
beat takes the next 64 bytes of the overflow ring (see Overflow ring).

Lost tails
~~~~~~~~~~

A message that no packet completes, because the link layer lost its tail,
keeps a STORE or HOLD entry until it is moved, discarded, spilled or the
core is reset, and ``OCCUPANCY`` shows it. A USER or DROP entry expires
instead, so that a move or discard always ends. Classification has a
prescaler that ticks once every 32,768 ``core_clk`` cycles, counted from
the end of the core reset, and each entry has a recent flag. The flag is
set by every beat that is stored, forwarded or thrown away through the
entry, and when the entry is opened to USER or DROP. Beats dropped with a
DROPPED notice do not set it. At a tick, a USER or DROP entry whose flag is
clear expires, and every other entry clears its flag, at once or, when
entries expire, at the end of their release. An entry therefore
expires no earlier than 32,769 cycles after its last beat or its opening,
whichever is later, and no later than 65,536 cycles after it unless a
release lasts past a tick (see below).

The expiry does what the message's last beat would have done, without a
beat. The entry is removed, the handle is freed, so its generation
advances, and the MOVED notice follows with the command's context, the
discard flag of a discard, the message length and the tail-lost bit set.
No DMA beat is made, and ``MOVED_COUNT`` counts the notice. A later packet
of the message finds no entry and leaves as tagged ring beats, with no
notice.

A tick that finds an entry to expire holds ingress from the next cycle
until every such entry is released, about three cycles an entry after the
beat already in classification has issued. The release of a moved message
also waits until ``dma_*`` has taken every beat queued for the DMA stream
ahead of the expiry, stored and forwarded alike, so the tail-lost MOVED
follows every beat of the message that has been sent or forwarded. A
release also waits for a free notice slot. So while ``dma_tready`` or
``cpl_ready`` stays low, the release waits and ingress stays held, for as
long as the stall lasts.

A tick that comes before the release has ended is skipped. The end of the
release clears only the flags that were set before its tick. A beat
classified in the tick's cycle or later, and an entry opened while the
release waits, keep their flags, so such an entry cannot expire at a tick
that follows the release closely. A release that lasts past a tick
therefore makes the other entries expire later, never earlier. A tick with
nothing to expire only clears the flags.

Stalls
~~~~~~

``in_tready`` is low while the core is in reset, and otherwise falls only
for these causes. Each is bounded, because the block clears it without
further ingress.

- A new message needs a handle and none is free. The spill engine frees
  one.
- A stored beat needs a chunk and no bank has a free one. The spill engine
  frees chunks.
- In both cases the spill engine may itself wait for ring space, which
  the host's ring release frees.
- The packet's message is in HOLD. The mover or spill engine ends the hold.
- A tagged beat needs 64 bytes of ring space and the ring is full, or the
  spill engine is waiting for ring space. The host's ring release frees
  the space. It arrives on the match command port, never through ingress.
- A notice or a forwarded beat cannot be issued because the completion port
  or the DMA stream is stalled.
- A configuration read-back waits for the DMA stream.
- A stored beat needs a write credit for its bank and the bank's write
  queue is full, for example while mover or spill reads keep its macros
  busy.
- A configuration write holds the beat behind it for one cycle, so that
  the write has taken effect before that beat is classified.
- Expired CAM entries are being released (see Lost tails).

With no stall, the block accepts one beat per ``core_clk`` cycle. The
beats pass a two-entry skid buffer ahead of classification, and
``in_tready`` is registered, so ``in_tready`` falls at most two beats after
the beat that meets a stall cause.

Configuration access
~~~~~~~~~~~~~~~~~~~~

Every beat of a type 1 packet is one access to a 32-bit register.

.. list-table:: configuration beat
   :header-rows: 1
   :widths: 20 80

   * - bits of ``in_tdata``
     - field
   * - 7:0
     - opcode: 1 write, 2 read, any other value is dropped (DROPPED reason 7)
   * - 31:16
     - byte address of the register
   * - 63:32
     - write data

A beat with a bad opcode is dropped alone, with one DROPPED notice that
gives its own offset and the packet's length. A configuration packet's
offset and length are not checked.

A write takes effect before the next beat on the ingress stream is
classified. A read sends one read-back beat on the DMA stream (kind 0)
with the register's value in ``dma_tdata[31:0]``, its address in
``dma_tdata[47:32]``, every other data bit zero, ``dma_tkeep`` all ones and
``dma_tlast`` high. Only the listed addresses are mapped. Any other
address, unaligned ones included, reads zero and ignores writes, and a
write to a read-only register is ignored. Bits outside a register's fields
read zero and are ignored on write. Configuration accesses are
handled in ingress order with the data beats around them, so a register
read while traffic flows returns the value after every earlier beat has
been classified. ``MOVED_COUNT``, ``SPILLED_COUNT`` and ``ERROR_COUNT`` are
the exception, since they count notices as they enter the completion
port's FIFO. A read right behind a discarded message's last beat can
therefore miss its MOVED while the completion port stalls.

.. list-table:: registers
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x554D4201
     - block identifier and version
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0: spill enable; bit 1: drain (spill every stored message)
   * - 0x08
     - ``CHUNK_THRESHOLD``
     - RW
     - 448
     - bits 9:0; spill runs while used chunks exceed this
   * - 0x0C
     - ``HANDLE_THRESHOLD``
     - RW
     - 224
     - bits 8:0; spill runs while used handles exceed this
   * - 0x10
     - ``RING_SIZE``
     - RW
     - 20
     - bits 4:0; the overflow ring holds 2^value bytes, 6 to 31
   * - 0x14
     - ``RING_POINTER``
     - RO
     - 0
     - ring write pointer, bytes reserved in the ring modulo 2^32
   * - 0x18
     - ``OCCUPANCY``
     - RO
     - 0
     - bits 9:0 used chunks; bits 24:16 used handles; bits 31:27 busy CAM
       entries
   * - 0x1C
     - ``STORED_COUNT``
     - RO
     - 0
     - messages stored, modulo 2^32; re-announcements are not counted
   * - 0x20
     - ``MOVED_COUNT``
     - RO
     - 0
     - MOVED notices issued, each counted when it enters the completion
       port's FIFO
   * - 0x24
     - ``SPILLED_COUNT``
     - RO
     - 0
     - SPILLED notices issued, each counted when it enters the completion
       port's FIFO
   * - 0x28
     - ``DROPPED_COUNT``
     - RO
     - 0
     - DROPPED notices issued, each counted when its packet or beat is
       classified
   * - 0x2C
     - ``ERROR_COUNT``
     - RO
     - 0
     - ERROR notices issued, each counted when it enters the completion
       port's FIFO
   * - 0x30
     - ``RING_READ_POINTER``
     - RO
     - 0
     - ring read pointer, from the last accepted ring release

A threshold write that lies below the current occupancy starts the spill
engine at once. A ``RING_SIZE`` value below 6 is taken as 6, and the
register then reads 6. Writing
``RING_SIZE`` sets ``RING_POINTER`` and ``RING_READ_POINTER`` to zero, so
the ring starts empty. It is meant for an idle ring, because space
reserved before the write keeps its old ring offsets and is no longer
counted.

Match command
-------------

.. list-table:: ``mcmd_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - opcode
     - 0 reset acknowledge, 1 move, 2 discard, 3 ring release
   * - 9:2
     - handle
     - from the message's ARRIVED notice
   * - 13:10
     - generation
     - from the same notice
   * - 22:14
     - head
     - head chunk, from the same notice
   * - 63:23
     - context
     - move and discard: 41-bit user-buffer context, copied to every moved
       beat; ring release: the new ring read pointer in bits 54:23, with
       bits 28:23 taken as zero, and bits 63:55 ignored

A ring release and a reset acknowledge ignore the handle, generation and
head fields, which the matcher should set to zero.

Each handle is free, stored, moving or spilling, and has its own 4-bit
generation, which advances each time the handle is freed. A handle
therefore comes back with the same generation only after 16 reuses of that
handle. A move or discard is checked against its handle's state,
generation and head chunk, and then either claims the handle or is
answered with an ERROR notice.

.. list-table:: command outcome by handle state
   :header-rows: 1
   :widths: 35 65

   * - handle
     - outcome
   * - free
     - ERROR reason 2 (not stored)
   * - stored, generation and head equal
     - claimed: moving; the message is moved (or discarded)
   * - stored, generation or head differs
     - ERROR reason 4 (stale); the stored message is untouched
   * - moving
     - ERROR reason 3 (busy)
   * - spilling
     - ERROR reason 3 (busy)

For example, message X is stored as handle 7, generation 3, and is
spilled. Handle 7 is freed, its generation becomes 4, and message Y takes
it. A move for (7, 3) that reaches the block now finds handle 7 stored
with generation 4, gets ERROR reason 4, and Y is moved later by its own
command as usual.

A move sends every beat of the message on the DMA stream, in offset order,
as user-buffer beats with the command's context. Stored beats come first.
If the message is still arriving, the later beats are forwarded from
ingress as they arrive. Once every beat has left, a MOVED notice follows.
A discard sends no beat. If the message is still arriving, its CAM entry
becomes DROP, its later beats are accepted and thrown away, and the MOVED
notice with the discard flag follows the message's last beat, which also
removes the entry. In both cases the chunks are freed once the stored
beats have been read. The handle is freed then too if the message is
complete. A message still arriving keeps its handle claimed until its last
beat has left or its entry expires (see Lost tails), so that the handle
cannot come back with the same generation before the MOVED notice. ``OCCUPANCY`` and the handle
threshold count the handle as used only until the stored beats have been
read.

A ring release moves the ring read pointer (see Overflow ring) and sends
no notice. It is refused with ERROR reason 6 when the new pointer lies
beyond ``RING_POINTER``, and the read pointer then stays as it was.

A reset acknowledge ends the wait that follows a core reset (see Resets).
At any other time it is accepted and has no effect, and it never produces
a notice.

Commands are taken in order, one at a time. The matcher may send the next
command without waiting for any notice. A ring release needs no mover
slot, so it is executed when it reaches the head of the command queue even
while moves are in progress, and the mover never waits for ring space, so
the command queue always drains.

Completion port
---------------

``cpl_data`` carries up to two notices of 128 bits. Slot 0 is
``cpl_data[127:0]`` and slot 1 is ``cpl_data[255:128]``. A slot whose type
is 0 is empty, and slot 1 is used only when slot 0 is. When a transfer
holds two notices, slot 0 is the earlier.

.. list-table:: notice header, every type
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - 0 empty, 1 ARRIVED, 2 MOVED, 3 SPILLED, 4 DROPPED, 5 ERROR, 6 RESET,
       7 TAGGED
   * - 11:4
     - handle
     - the handle (zero for DROPPED, RESET and TAGGED)
   * - 15:12
     - generation
     - the handle's generation (zero for DROPPED, RESET and TAGGED)
   * - 31:16
     - length
     - message length in bytes (zero for ERROR and RESET); for SPILLED,
       the bytes written from the ring offset on (see Spill engine)

.. list-table:: notice body by type
   :header-rows: 1
   :widths: 15 20 65

   * - type
     - bits
     - fields
   * - ARRIVED
     - 40:32, 52:41, 127:64
     - head chunk, source, match bits; 63:53 zero
   * - MOVED
     - 72:32, 73, 74
     - the command's context, discard flag, tail lost (the CAM entry
       expired, see Lost tails); 127:75 zero
   * - SPILLED
     - 63:32, 75:64, 91:76
     - ring offset of the message's first byte, source, sequence;
       127:92 zero
   * - DROPPED
     - 35:32, 47:36, 63:48, 79:64
     - reason, source, sequence, offset of the packet's first beat;
       127:80 zero
   * - ERROR
     - 35:32, 99:36
     - reason, the refused command's 64 bits; 127:100 zero; the header
       carries the command's handle and generation
   * - RESET
     -
     - all zero but the type
   * - TAGGED
     - 47:36, 63:48, 127:64
     - source, sequence, match bits; 35:32 zero

DROPPED reasons are 1 bad type, 2 bad length, 5 out of order,
6 duplicate and 7 bad configuration opcode. Reasons 3 and 4 are no longer
issued, because a packet without a CAM entry is tagged instead.

.. list-table:: ERROR reasons
   :header-rows: 1
   :widths: 10 30 60

   * - reason
     - name
     - command
   * - 2
     - not stored
     - move or discard of a free handle
   * - 3
     - busy
     - move or discard of a handle that is moving or spilling
   * - 4
     - stale
     - move or discard whose generation or head differs from the stored
       message's
   * - 5
     - no reset acknowledge
     - move, discard or ring release accepted after a core reset and
       before the reset acknowledge
   * - 6
     - ring release refused
     - ring release whose pointer lies beyond ``RING_POINTER``

Reason 1 is no longer issued, because every opcode is defined. Reason 5 is
checked first and the others are not checked then.

Notices of one handle keep the order of their events: ARRIVED comes before
the MOVED or SPILLED of the same handle and generation. The order of
notices of different handles, and of DROPPED, ERROR and TAGGED notices
against others, is free. A handle may be freed and used again before the
MOVED or SPILLED notice of its old message reaches the matcher. The generation
tells the two apart, and the matcher ignores a MOVED or SPILLED notice for
a handle and generation that it does not hold.

DMA stream
----------

.. list-table:: ``dma_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 configuration read-back, 1 user buffer, 2 overflow ring,
       3 tagged ring beat
   * - 42:2
     - destination
     - kind 1: the match command's context; kinds 2 and 3: ring offset of
       this beat in bits 33:2, bits 42:34 zero
   * - 58:43
     - offset
     - byte offset of this beat in the message
   * - 74:59
     - length
     - message length in bytes
   * - 82:75
     - handle
     - the message's handle (zero for kind 3)
   * - 86:83
     - generation
     - the handle's generation (zero for kind 3)
   * - 98:87
     - source
     - the message's source
   * - 114:99
     - sequence
     - the message's sequence
   * - 115
     - final
     - this is the message's last beat
   * - 127:116
     - zero
     -

For kind 0 every ``dma_tuser`` bit but the kind is zero. A tagged ring
beat (kind 3) has no handle, and its source, sequence and offset are the
tag by which the host places it in its message.

``dma_tkeep`` is all ones except on a message's last beat, where it
enables the low ``length mod 64`` bytes (all 64 when the length is a
multiple of 64). Bytes outside ``dma_tkeep`` are undefined.

The DMA stream is a series of runs. A run is a set of consecutive beats of
one message from one source (the mover, the spill engine or the forward
path), and ``dma_tlast`` marks its last beat. Each forwarded beat, tagged
beats included, is a run of its own. Runs of different messages never
interleave. A message may leave in several runs with other runs
between them, because a run ends at the last beat that is visible to its
source and is never held open for a beat that has not arrived. A
configuration read-back is a run of one beat.

Over all runs, the beats of one message leave exactly once each, in offset
order, all with one kind. There are three exceptions. A message spilled
while it is still arriving leaves its stored beats as overflow-ring beats
(kind 2) and every later beat as a tagged ring beat (kind 3), a message
cut by a core reset leaves its beats after the reset as tagged beats, and
a message whose CAM entry expired leaves any later beats as tagged beats. A tagged beat and a configuration read-back produce no MOVED or
SPILLED notice.

Overflow ring
-------------

The overflow ring is 2^``RING_SIZE`` bytes of host memory, written by
spilled messages (kind 2) and tagged beats (kind 3). The block keeps two
free-running byte counts, the write pointer ``RING_POINTER`` and the read
pointer ``RING_READ_POINTER``. Both are multiples of 64 and wrap at 2^32.
The space in use is ``(RING_POINTER - RING_READ_POINTER) mod 2^32``, and
it never exceeds the ring size. A pointer value p stands for ring offset
``p mod 2^RING_SIZE``.

Space is reserved before any beat that uses it can enter egress or the
write bus:

- The spill engine reserves 64 bytes for each stored beat of a message,
  once it has claimed the message and closed its CAM entry, and before it
  reads the first beat. For a message that has fully arrived, that is its
  length rounded up to 64 bytes. The message's first byte is at the ring
  offset of ``RING_POINTER`` before the reservation, each stored beat at
  that offset plus its byte offset, modulo the ring size. The engine waits
  until the space is free.
- A tagged beat reserves 64 bytes at ``RING_POINTER`` when it leaves
  ingress, and goes to that offset. Without space, ingress stalls.

Each reservation advances ``RING_POINTER`` by its size. While the spill
engine waits for space, tagged beats wait as well, so a stream of tagged
beats can never hold the spill engine off. For example, with ``RING_SIZE``
12 (4,096 bytes) and both pointers at 0x1000, a spill of a 1,000-byte
message reserves 1,024 bytes at ring offset 0, and ``RING_POINTER``
becomes 0x1400. Three more such spills fill the ring, and the next tagged
beat waits until the host releases space.

The host frees space with a ring release command that carries its new
read pointer P. Let R be ``RING_READ_POINTER`` and W be ``RING_POINTER``.
The release is accepted when ``(P - R) mod 2^32 <= (W - R) mod 2^32``, and
R becomes P. Otherwise it is refused with ERROR reason 6 and R is
unchanged. A release to R itself is accepted and changes nothing. W is
taken at most two cycles before the release executes, so a reservation in
those cycles is not yet counted. A host that releases only beats that it
has received is never refused, because every beat is reserved before it
can reach the DMA stream. No space is ever reserved for a beat that the
block has not yet accepted on the ingress stream, so every reserved byte
is written without further ingress, and the host can always release it
once it has received the beats.

A message whose rounded length exceeds the ring size can never be
reserved, and the spill engine would wait for ever. ``RING_SIZE`` must
therefore be at least 16 (65,536 bytes) unless the host knows that no
longer message can arrive.

Spill engine
------------

The spill engine runs while spill is enabled and used chunks exceed
``CHUNK_THRESHOLD`` or used handles exceed ``HANDLE_THRESHOLD``, or while
the drain bit is set and a stored message is left. It takes one message at
a time, the oldest stored one by handle allocation order (see Age order
below), and claims it like a move. It closes the message's CAM entry at
the claim, as a move does, so that no later beat is stored. It then
reserves ring space for the stored beats, sends them to the overflow ring
as kind 2 beats and issues SPILLED. Once the last stored beat is in
egress, the handle is freed, and the CAM entry of a message still
arriving is removed. While the engine waits for ring space, the message
stays claimed and its entry stays in HOLD, so a move or discard for it
gets ERROR reason 3 and its next beat stalls ingress.

The later packets of a message spilled while still arriving find no CAM
entry and leave as tagged ring beats (kind 3), each reserving its 64 bytes
at ingress, as for a message that found the CAM full. No TAGGED notice is
sent for them, because the matcher already holds the match bits from
ARRIVED and the SPILLED notice names the message. The host places these
beats by their tags, since SPILLED carries the message's source and
sequence. SPILLED is made when the last stored beat is transferred on the
DMA stream, so it is always made before any beat of the tail is
transferred.

The length field of SPILLED gives the bytes written from its ring offset
on: the message length when every beat was stored, and otherwise 64 times
the number of stored beats. A length below the one in ARRIVED tells the
matcher that the rest of the message follows as tagged beats, from that
byte offset on.

For example, a 4,096-byte message from source 3 with sequence 9 arrives in
packets of 1,024 bytes, and its first packet is stored as handle 5. The
spill engine claims handle 5, closes the entry, reserves 1,024 bytes at
ring offset 0x400 and sends beats 0 to 15 as kind 2 beats. Handle 5 is
freed, the entry is removed, and SPILLED for handle 5 carries ring offset
0x400, length 1,024, source 3 and sequence 9. The next packet finds no
entry, and its 16 beats leave as tagged beats with offsets 1,024 to
1,984, each at the ring offset that it reserved.

A handle whose stored beats have been read is no longer counted as used,
even while a move or discard keeps it claimed for a tail that is still
arriving, and up to 16 handles (one per CAM entry) can wait that way.
When ingress stalls for a handle or a chunk, only the spill engine frees
one without a match command, so ``HANDLE_THRESHOLD`` must be below 240 and
``CHUNK_THRESHOLD`` below 512.

Age order
~~~~~~~~~

The allocator hands out free handles in rising order from its last pick
and wraps to the lowest free handle only when none is free above it.
After a core reset the first message takes handle 0. The allocator picks
handles ahead of the messages that take them and holds at most two picked
handles, so a new message's handle is picked once the message two
allocations before it has taken its own. Each pick judges the handles'
free state as it stood two cycles before the pick, so a handle freed in
cycle N can be picked from cycle N + 2, and every pick from cycle N + 3 on
takes it into account. Whether a wrap starts a new epoch or stays in the
current one is decided when its first handle is picked. The
run of allocations between two wraps is an epoch, and there are 16 epoch
numbers. The spill engine takes the oldest epoch that still has a stored
message, and in it the lowest stored handle. That is exact allocation
order, with one exception: a wrap that would start an epoch number still
held by a stored message (or the one that the spill engine is searching)
stays in the current epoch, so the wrapped handles join the newest epoch,
and among the messages of that one epoch the spill engine goes by handle
number, not by age. The allocator never waits for the spill engine, and the
spill engine never starts for the allocator: with both thresholds out of
reach and the drain bit clear, nothing is spilled, however the handles are
freed.

The search reads one group of 16 handles per cycle, from handle 0 up, and
takes the first stored handle of the epoch that it finds. A message that
is allocated into the searched epoch, in a group that the search has
already passed, is not seen by that search, so in a merged epoch a higher
handle can then be spilled ahead of it. Across epochs the order stays
exact, because a new epoch is never started while it is being searched.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a move and a spill claim one handle
     - The claim is a test-and-set of the handle's state in one cycle, so
       exactly one wins. In the same cycle the mover wins. The loser's
       command gets ERROR reason 3, or the spill engine takes the next
       oldest message.
   * - a close and a beat of that message in one cycle
     - The beat is classified first and counts among the stored beats.
       The close then sets HOLD, and the following beats are forwarded,
       or tagged after a spill. The DMA stream carries all beats once, in
       order.
   * - a read and a write to one bank row
     - The top issues a read only after the write has reached the bank's
       input register. The bank refuses a read whose row is still in its
       input register or write queue (NACK), and the top replays it. The
       DMA stream always carries the written data, in both revisions (see
       Payload partition interface).
   * - two frees in one cycle (mover and spill)
     - Cannot happen. Chunks are freed as their returned beats are released
       to egress, and at most one beat is released in a cycle.
   * - an allocation and a free of one chunk in one cycle
     - The allocation sees the bitmap before the free. The chunk can be
       allocated again from the next cycle.
   * - a match command for a handle in each state
     - See the command outcome table.
   * - a configuration access while traffic flows
     - Handled in ingress order. See Configuration access.
   * - a command for a handle whose message is being re-announced
     - Handled as in any other cycle. The announcement does not change the
       handle's state.
   * - a discard and a beat of that message in one cycle
     - As for a move. The beat counts among the stored beats, and the
       following beats meet the DROP entry.
   * - a spill that removes an entry while a packet of its message stalls
       on HOLD part-way
     - The rest of the packet leaves as tagged ring beats, with no notice,
       as do the later packets.
   * - a CAM entry's expiry and a beat of its message
     - The beat wins. A beat that has reached classification by the end
       of the tick's cycle keeps the entry, and ingress is held until the
       expired entries are released, so no later beat meets them.
   * - a spill reservation and a tagged beat in one cycle
     - Cannot happen. Tagged beats wait while the spill engine waits for
       space or reserves it.
   * - a ring release and a reservation in one cycle
     - The release is checked against the earlier ``RING_POINTER`` (see
       Overflow ring). The space that it frees can be reserved from the
       next cycle.

Resets
------

Each reset port is synchronized in its own domain and carried into the
other. Both clocks must run while a reset is asserted. A reset must be held
for at least sixteen cycles of the slower clock. The ports behind a domain
show its reset at most twelve cycles of that domain's clock after the
reset port falls, and the rules below hold from then until the logic has
left reset. A core reset shows at ``mcmd_ready`` and ``cpl_valid`` within
four ``match_clk`` cycles of ``core_rst_n`` falling.

While the core is in reset, ``in_tready``, ``dma_tvalid`` and
``mcmd_ready`` are low, and ``cpl_valid`` is low too, because both
clock-crossing FIFOs are reset as a unit. ``mcmd_ready`` falls before the
core logic enters reset. When the core leaves reset, every handle is free,
the store and the CAM are empty, and the registers and counters hold their
reset values. The first notice is RESET, and ``mcmd_ready`` stays low
until that notice has been taken. It rises no earlier than the cycle after
that transfer.

A matcher reset that starts before the core leaves reset does not end the
wait, and RESET is then the first notice after both resets have ended.
This holds for every overlap, in either order and of any lengths, and for
both resets asserted together as at power-up. Here the core counts as out
of reset from ten ``core_clk`` cycles after ``core_rst_n`` rises. A matcher
reset that starts after that ends the wait, because it may have flushed
the RESET notice and the matcher then starts with nothing to forget, and
RESET is not sent if it had not yet left the core. A matcher reset that
starts within those ten cycles may or may not end the wait, and RESET may
still follow it. Since RESET is then the core's first notice, the matcher
takes it like any other and sends the acknowledge.

A DMA run cut by the core reset is not finished, and the DMA engine, on the
same reset, drops it. The beats of a packet cut by the reset that were
accepted before it are lost. Its later beats, and the later packets of
its message, find no CAM entry and leave as tagged ring beats.

A command that the matcher presented before the core reset stays
presented, by the handshake rule, and would otherwise be accepted as soon
as ``mcmd_ready`` rises. Its handle, generation and head may by then
belong to a new message. So after a core reset the block waits for a
reset acknowledge (opcode 0). Every move, discard or ring release accepted
at ``mcmd_*`` before it is answered with ERROR reason 5 and changes
nothing. The wait starts when ``mcmd_ready`` falls for the core reset, and
it ends at the first reset acknowledge accepted after that, or when a
matcher reset ends the wait for RESET, as described above. After taking RESET, the matcher sends the acknowledge once it
has forgotten every handle, and then sends its new commands behind it.
For example, the matcher presents a move for handle 7 when the core
resets and keeps it presented. Handle 7 is then stored again for a new
message, with generation 0 and the same head. The matcher takes RESET,
the move is accepted and answered with ERROR reason 5, the matcher sends
the acknowledge, and the new message is moved later by its own command.

While the match logic is in reset, ``mcmd_ready`` and ``cpl_valid`` are
low, and the commands and notices held in the FIFOs are lost. A command or
notice that has been transferred is never transferred again after a reset
of either domain. The core goes
on storing, moving and spilling until a notice has to wait, and then
ingress stalls. When the match logic leaves reset, the core announces again
every handle that is stored when its turn comes, in handle order, with an
ARRIVED notice equal to the first. A message stored during that scan may be
announced twice, and the matcher takes two equal ARRIVED notices as one.
MOVED and SPILLED notices of messages already claimed follow as usual. A
command lost in the FIFO is never executed, and the matcher sends it again.

In the first cycle in which a port's ready or valid rises after a reset,
the transfer is taken as in any other cycle.

Throughput and latency
----------------------

With no other traffic, a 4 KB message enters in 64 cycles from its first
beat to its last, and a move sends it in 64 cycles from its first beat to
its last, with ``dma_tready`` high. The testbench reports these as
``FIGURE ingress_4k_cycles N`` and ``FIGURE move_4k_cycles N``, where N
counts the cycles from the transfer of the first beat to the transfer of
the last beat, both included. The specification's limit for each is 64.

At the line rate, 0.744 64-byte messages per cycle, each moved once
stored, ingress never stalls, because the move path reads no table macro
and a completion transfer holds two notices. This holds while each move
command is transferred on ``mcmd_*`` before the first beats of ten more
messages have been transferred on ``in_*`` after its own message's first
beat, about 12 cycles at the line rate. The mover keeps the table words of
the last 16 allocations, and the cycles from a first beat to its
allocation and from a command's transfer to its check take up the rest. A
command for an older message reads the message's table word from a UMT
macro, and ingress loses a cycle to that read. At one message per cycle the
notices (2.1 G/s) exceed the completion port (1.8 G/s), and ingress
stalls for them.

Payload partition interface
---------------------------

The top drives each ``umb_bank`` instance from registers, and every port is
registered inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - port
     - dir
     - use
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock; synchronous reset from the top's synchronizer
   * - ``wr_valid``, ``wr_addr[8:0]``, ``wr_data[511:0]``
     - in
     - write one row: ``{chunk[8:2], beat[1:0]}``
   * - ``wr_credit``
     - out
     - one pulse per queued write that reaches the SRAMs
   * - ``rd_valid``, ``rd_addr[8:0]``, ``rd_tag[2:0]``
     - in
     - read one row
   * - ``rt_valid``, ``rt_nack``, ``rt_tag[2:0]``, ``rt_data[511:0]``
     - out
     - return; every bit is zero while ``rt_valid`` is low
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

The top starts with ``WQ_DEPTH`` write credits for each bank (8), spends
one on each write and gets one back with each ``wr_credit`` pulse. Credits
come back in write order. A read at the bank's pins in cycle t returns at
its pins in cycle t + 3, with data, or with ``rt_nack`` high and zero data.

The bank decides a read sent in cycle t in cycle t + 1, while the read sits
in its input register. It compares the read's row with the write in its
input register, which is the write sent in cycle t, and with every write in
its queue. The queue then holds each write sent up to cycle t - 1 whose
``wr_credit`` pulse has not come by cycle t + 1. A served read uses the
macro group of its row (``rd_addr[8]``). The head of the queue is written
to its own group in any cycle in which no served read uses that group, so a
read and the head in different groups both go ahead in the same cycle. A
write sent in cycle t reaches the SRAMs in cycle t + 2 at the earliest and
returns its credit in cycle t + 3 at the earliest.

The partition is delivered in two revisions. In the base revision a read
always wins over the write queue. Revision B, the ECO revision, adds a
second refusal. When the queue holds ``WQ_DEPTH - 1`` writes or more (one
free entry or none) in the read's decision cycle, the write wins and the
read is refused, whatever its row and group. The top replays a refused read
in both revisions and needs no change.

.. list-table:: decision on a read, in the cycle after it is sent
   :header-rows: 1
   :widths: 50 25 25

   * - condition
     - base revision
     - revision B
   * - the read's row matches the write in the input register or a write in
       the queue
     - refused
     - refused
   * - no match, the queue holds ``WQ_DEPTH - 1`` writes or more
     - served
     - refused
   * - no match, the queue holds fewer writes
     - served
     - served

In a cycle that refuses a read, the head of the queue is written, so each
refusal drains the queue by one write. In revision B the queue therefore
drains by one write in every cycle in which it holds ``WQ_DEPTH - 1`` or
more, and it never fills. At the top's own ports the two revisions carry
the same beats and notices. Only the cycles in which moved beats leave can
differ, by the round trips of replayed reads.

The order of a write and a read of one row is never free. The bank decides
each read from the writes that it holds in the read's decision cycle, so
the outcome follows from the cycles in which the two are sent.

.. list-table:: a write and a read of one row
   :header-rows: 1
   :widths: 34 33 33

   * - read sent
     - base revision
     - revision B
   * - in a cycle before the write
     - served with the row's old data
     - served with the old data, or refused when the queue holds
       ``WQ_DEPTH - 1`` writes or more
   * - in the write's cycle, or later while the bank holds the write
     - refused
     - refused
   * - once the bank no longer holds the write (in the cycle before its
       ``wr_credit`` pulse or later)
     - served with the written data
     - served with the written data, or refused when the queue holds
       ``WQ_DEPTH - 1`` writes or more

Two writes of one row are written in the order sent, so a later read
returns the second. A replayed read is a new read and is decided in its
own cycle. For example, the top sends a read of row 5 in cycle 10 and a
write of row 5 in cycle 11. In the base revision the read returns the old
data in cycle 13. In revision B, with seven writes in the queue in cycle
11, the read is refused instead. Its replay meets the write in the bank and
is refused until the write has reached the SRAMs, and then returns the new
data. The top never sends such a pair, because a chunk is freed only when
all its reads have returned without a NACK, so the DMA stream carries the
written data in both revisions.

While ``scan_en`` is high, every clock gate in the partition is open, so
every flop is clocked in each cycle. In the RTL, whose flops get their scan
inputs only when the chains are stitched in layout, the write input
register and every write-queue entry then load their data inputs whether a
write arrives or not. A write still held in the queue therefore takes the
data on ``wr_data`` and writes it to its row once ``scan_en`` falls. This
holds in both revisions, and the partition testbench checks it on six
queued writes (run ``shift``).
