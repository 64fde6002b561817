RTL repairs after top-level simulation
======================================

Simulation of the top against the interface specification found seven
faults in the top's units and one in the top's power grid. Each RTL fault
got a test in the project's testbench, written from the specification by
an engineer other than the one who mended the RTL, and each test was run
on the RTL before the mend and after it. The frozen partition and its
revision B are untouched, since every cause lies in the top's units.

Sign-off allows at most twelve bench runs, so the seven new tests run
inside the existing twelve, each after the run's first test with a fresh
reference model and its own power-up reset (``umb_tb.sv``, ``next_test``).
Each test still runs alone under its own name.

Faults, mends and tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 20

   * - fault
     - cause and mend
     - test (run)
     - before the mend
   * - a move checked against another command's UMT word
     - A re-fetch left ``check_hit`` set, so a command left the mover's
       check without its own word, and the word went to the next command.
       Every fetch now clears the hit flag. Both walkers now start only once
       their last link read has been granted (the same pattern, reached in
       a unit bench with grants held three cycles).
     - ``lagging_matcher`` (``stale_cmd``); the command outcome table is
       now judged in every run
     - ``command 6 (opcode 1 handle 210 generation 0 head 210) refused
       with reason 4``
   * - allocator passes over free handles; ingress stalls after a wrap
     - The scanner picked from a snapshot of one group, held it while its
       queue was full, and looked ahead before looking at its own group.
       It now copies one group's free flags in every cycle and picks
       across a wrap without a lost cycle.
     - ``alloc_order`` (``small_msgs``); the pick order is checked in
       every run
     - handles ``0 1 20 2 3 4 5 6 7 8 9`` for ``0 ... 9 20``; 4 stall
       cycles and 9 ``in_tready`` low cycles at the line rate
   * - a lost tail holds a USER or DROP entry and its handle until a
       core reset
     - Only the last beat removed such an entry. A prescaler tick every
       32,768 cycles now expires a USER or DROP entry whose recent flag
       is clear, through the last beat's own path, with a tail-lost MOVED.
     - ``lost_tail`` (``mixed_forward``)
     - ``no MOVED with the tail-lost bit``; ``register 0018 reads
       80000000``
   * - overlapping resets leave ``mcmd_ready`` low
     - The notice unit forgot, in the core reset, that a matcher reset was
       under way, while the match side kept waiting for RESET. Both sides
       now judge a matcher reset's start against their own view of the
       core reset, with the boundaries set apart.
     - ``reset_overlap`` (``reset_core``), d from -8 to 38 in both orders
     - ``no RESET notice within 400 cycles of both resets ending`` from
       d = 7
   * - a matcher reset sends a notice that was already taken
     - A FIFO side cleared its pointer on a two-stage copy of the other
       domain's reset, ahead of the other side's longer synchronizer.
       Every FIFO reset input now comes through two stages.
     - ``reset_replay`` (``reset_match``)
     - ``1 completion transfers around a matcher reset with nothing
       owed``; ``command 10 ... answered twice``
   * - a ``RING_SIZE`` write acts one beat late
     - The ring reset and mask were registered in ``umb_cfg``, and the
       next beat was classified in the same cycle. A configuration write
       now holds the beat behind it for a cycle.
     - ``ring_size_write`` (``errors``)
     - ``ring offsets 00000180 00000000 00000040, expected 0 40 80``
   * - ``DROPPED_COUNT`` read right behind a drop misses it
     - DROPPED was counted at the completion FIFO. It is now counted
       at classification, and the read wait covers a bad configuration
       beat.
     - ``drop_count_read`` (``errors``)
     - ``DROPPED_COUNT reads 0, expected 1``

Each failing line above is from the test engineers' runs of the new tests
alone on the RTL before the mends (bbb3335). With every mend, all twelve
runs pass (``make sim`` on 8ffdfaa).

An eighth fault
---------------

A test written for a doubt left open by the models found one more. When a
moved message's tail is lost, its entry expires at a tick and classify
sends its tail-lost MOVED at once, while a forwarded beat of the same
message may still wait in egress with ``dma_tready`` low. The interface
has MOVED follow every beat of the message (Match command, Lost tails).
The new run ``expiry_backpressure`` stalls the DMA stream on such a beat
through two ticks and fails on the RTL before the mend (c50b519)::

    MOVED with the tail-lost bit taken on cpl_* at 62430.830 ns (core cycle
    65579), before its last DMA beat (offset 192) was taken on dma_* at
    63637.868 ns (core cycle 66847)

Each sweep now marks the DMA stream once classification's last stage and
the write bus register are empty, and egress counts down the beats that
it holds at the mark. A move's release waits for the count to reach
zero; a discard, which has no DMA beats, does not (e795c45, four flops).
Beats that reach egress after the mark never delay it, so other traffic
cannot hold an expiry off. With the mend the beat leaves at core cycle
66,847 and MOVED at 66,853, all thirteen runs of ``make sim`` pass, and
sign-off gives bench 16 of 16, coverage 3 of 3 (lines 99.8%, branches
99.2%) and mutants 29 of 30. Its survivor (#26, bit 2 of a constant in
``link_word_next``) is the mutant listed there as #25, renumbered by the
RTL's growth (``runs/mutant_survivors.rst``). While the stream stays stalled the
release keeps ingress held, and a tick in that time is skipped, as the
interface now says. The layouts of the eighth and ninth passes are of the
RTL before this mend.

A ninth fault
-------------

The eighth mend makes a release wait for the DMA stream, so a release now
lasts as long as ``dma_tready`` stays low, as it already did for a full
notice queue under a low ``cpl_ready``. A tick during a release is
skipped, and the release's end cleared every recent flag, that of an
entry opened while the release waited too. The next tick could then
follow the release closely and expire that entry long before its window.
The new run ``expiry_open_in_release`` (092b285) stalls the DMA stream
behind a read-back beat while a lost tail's release waits, moves a second
message 1,500 cycles before the next tick and frees the stream 600 cycles
before it. Its chained test does the same with ``cpl_ready`` low and the
completion path full of ARRIVED notices. Both fail on the RTL before the
mend (0fd36e5)::

    ERROR 93626.878 ns, core cycle 98348, expiry_open_in_release: message 2
    (... length 192 handle 1 ...): MOVED with the tail-lost bit at core
    cycle 98348, but its entry may expire only from 131101
    ERROR ... message 2 ...: beat at offset 64 left at 93903.852 ns as a
    tagged ring beat, expected a user-buffer beat
    ERROR ... message 2 ...: MOVED with the tail-lost bit at core cycle
    98348, 1513 cycles after its move was taken

Each entry now has a second flag, set with the recent flag from the
tick's cycle until the sweep ends, and the sweep's end clears only the
recent flags without it (52016f0, 16 flops). With the mend both tests
pass, the second message's MOVED comes without the tail-lost bit after
its beats at offsets 64 and 128, and all fourteen runs of ``make sim``
pass. No entry now expires earlier than 32,769 cycles after its last beat
or its opening, and a release that outlasts a tick only delays the other
entries (interface, Lost tails).

Both expiry runs now follow ``lost_tail`` inside ``mixed_forward``, so
sign-off's bench, coverage and mutants see them, and each still runs alone
under its own name. ``expiry_backpressure`` had set its watchdog at an
absolute cycle and now sets it from its own start. Sign-off's ``--only
lock,design,bench,coverage,mutants`` on the top then gives bench 16 of 16,
coverage 3 of 3 (lines 99.884%, 1,728 of 1,730, where egress's countdown
was uncovered before; branches 99.379%) and mutants 29 of 30, the same
survivor #26.

The reference model had to learn that a release waits for the outputs.
The bench tells it in every core cycle whether ``dma_*`` or ``cpl_*``
holds back a transfer, and each such cycle inside an entry's window moves
the latest allowed tail-lost MOVED out by one. This is coarse, since a
stall of beats that are not ahead of the expiry counts too, and the model
still assumes that no tick is skipped, which the new run keeps true.

The eighth mend's stored-beat path has the same order by construction.
The mover opens the entry only after the read scheduler has handed the
message's last stored beat to egress (``mover_stored_done``), and the
expiry mark comes at least one tick later, so the mark's count includes
any stored beat still in egress's output buffer.

The run ``expiry_stored_stall`` (a4afcd3, written from the interface
specification, chained after ``expiry_open_in_notice_wait``) takes moves
while ``dma_tready`` is low. The first message has two stored beats,
which both fit in egress, so its entry opens during the stall and
expires there. ``dma_tready`` then rises for one cycle only, and the
MOVED with the tail-lost bit must follow both beats and come within 256
cycles of the stall's end::

    NOTE 64361.388 ns, core cycle 67606: dma_tready low from core cycle 63 to 66846, high in cycle 66847 alone, then low again until 67606
    NOTE 64374.716 ns, core cycle 67621: message 1 (source 2339 sequence 62801 length 512 handle 0 generation 0 head 0):
      last DMA beat taken at 64362.340 ns (core cycle 67608), MOVED with the tail-lost bit taken at 64369.046 ns (core cycle 67615)
    PHASE stored_beats_held pass

A second phase does the same with ``cpl_ready`` held low, where the order
is trivially kept. The run passes on the present RTL. On scratch copies
of egress it failed with the expiry mark cleared (``MOVED after 0 of 8
beats``) and with the mark one beat short (``MOVED after 1 of 8
beats``). A message of four stored beats cannot fit in egress, so its
entry stays in HOLD through the stall and does not expire there, and the
run checks only that its MOVED follows its beats. With the new run,
sign-off's bench passes 16 of 16 (its runs take 56 s in all, against 51 s
before), coverage 3 of 3 (lines 99.884%, branches 99.379%) and mutants 29
of 30, the same survivor #26.

The top's grid
--------------

The strip's M1 rails were joined straight to M5, without M2 rails, so the
via stacks' V1 cuts had no M2 end-cap. The strip now has M2 rails joined
M1 to M2 and M2 to M5, as in the partitions (629ddf7). The pdn stage
connects both nets (PSM-0040), and the generator drops 80 M2-to-M5 vias
under one M5 strap at x 171 um, where the rows end at the north edge
(PDN-0195). On the netlist of record, placement and the route probe
with the rails read::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.1114, setup_tns_slow_ns -81.1302, ..., cells 72059
    [INFO FLW-0140] route probe: 13 overflow in the congestion report

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2017627        710445           35.21%             1 /  0 /  2
    M4             2655817       1033962           38.93%             1 /  0 /  8
    M6             2016773        720201           35.71%             1 /  0 /  3
    Total         14159430       3303374           23.33%             3 /  0 / 13

against 75 overflows and -115.0 ps without them (seventh pass). M2 lost
10% of its resource, 2,253,354 to 2,017,627, and placement noise
outweighs it. The DRC and IR figures that the rails were added for wait
for a routed top.

Cells
-----

Sign-off's size check, buffers and ties aside, against 54,000:

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
   * - before the mends (bbb3335)
     - 53,611
   * - every mend (8ffdfaa)
     - 53,837

Open
----

- ``MOVED_COUNT``, ``SPILLED_COUNT`` and ``ERROR_COUNT`` still count at the
  completion FIFO, so a read right behind a discard's last beat can miss
  its MOVED while the completion port stalls. The interface now says so.
- The overlap of the two resets has a window of ten ``core_clk`` cycles
  after ``core_rst_n`` rises in which a matcher reset may or may not end
  the wait for RESET (interface, Resets). The margins rest on the two
  clocks' periods.
- The lost-tail release holds ingress for as long as ``dma_tready`` or
  ``cpl_ready`` holds it back, and a release that outlasts a tick delays
  the expiry of every other entry beyond 65,536 cycles. Both are in the
  interface.
- The allocator's scanner can lose one cycle right after a wrap when the
  summary still shows the group of the pick before it (seen once in
  8,040 picks of a near-full stress, never at the line rate).
- The command FIFO's reread on a core reset never reaches the ports, so
  ``reset_replay`` cannot show that half of the fault (a probe inside the
  core did).
- The Murphi message model checks the lost-tail release, and all nine
  runs of ``make model`` passed at commit f6240b2 (Protocol models,
  Results). It checks what an expiry does, not when, and only at two
  packets a message (Protocol models, Open points).
- A held beat in egress's second entry is covered only by a bounded formal check that
  was not kept, and a reset while a release waits, a beat still on the
  write bus at the expiry, and a stall of some 32,768 cycles that skips a
  tick are not tested.
- ``expiry_stored_stall`` reaches its case only because egress holds two
  beats, and its check on the four-beat message is not seen to fail. It
  ran at one seed.
