Mutant survivors: a shift run and a proof
=========================================

``signoff run --only mutants`` on both levels at 8a2a0b7 left the three
survivors that earlier runs had left::

    survivor 10 (all): rtl/umb_clock_gate.sv:13: u_wq.gen_entry[0].gen_slice[0].u_clock_gate.test_enable stuck at 0 in 'enable | test_enable', in the logic of u_wq.gen_entry[5].gen_slice[2].u_clock_gate.enable_latched
    survivor 25 (all): rtl/umb_classify.sv:865: bit 2 of a constant inverted in 'if (action == ACT_NEW) begin', in the logic of u_classify.link_word_next (Yosys's $mux, pin B, bit 2 of 9)
    survivor 107 (control): rtl/umb_spill.sv:476: u_spill.stored_done inverted as the condition of 'if (stored_done) begin', in the logic of u_spill.remove_entry

The first is in the partition, the other two at the top.

Partition: the write queue's clock gates in shift
-------------------------------------------------

Every bench run held ``scan_en`` low, so no run could tell whether a
gate's test enable opens it. The partition bench now has a run ``shift``.
It queues six group 1 writes, holds them with served reads of the same
group, and raises ``scan_en`` for four cycles while the write port is idle.
Every entry must then take the data on ``wr_data``, and every row that the
queue drains afterwards must read back as that data. Six writes leave two
entries free, so that the ECO revision, which refuses reads at one free
entry, holds them too, and two rounds cover all eight entries. The
interface specification now says what ``scan_en`` does to the partition's
RTL.

On a copy of the RTL with entry 5, slice 2's test enable tied to 0, the
run fails::

    ERROR cycle 70: rt_data of row 269, slice 2 is 2ad2d25c4a0ee36f570c9daf5e5a8d87, expected 7e401ca20736ee104c352fb52b8c3063

It fails in the same way with the test enable of any one of the eight
entries tied to 0, or of one write input gate, and it passes on the real
RTL. With the ECO revision's patches applied to copies of the RTL and the
bench, it passes and still catches the entry 5 mutant. The rerun of the partition's mutants gives 30 of
30, and mutant 10 is caught by ``umb_bank_tb.test=shift``. The extra bench
does not count at a release, where the figure stays at 29 of 30.

Top: the spill engine's removal entry
-------------------------------------

Mutant 107 loads the number of the CAM entry to remove in the cycles of
the spill engine's last phase without ``stored_done``, instead of in the
cycle with it. Classify reads the number only with its valid, which the
mutant leaves alone. The two are the same unless ``stored_done`` rises in
the first cycle of that phase, and it cannot, because the phase begins
when the last stored read is handed to the read scheduler, and the
scheduler answers it only after the partition's return.

We prove this with Yosys (``read_slang``) and SBY in two parts, and
``make prove-spill-removal`` runs both. The harnesses are in
``tests/formal/``. The mutated spill engine is written to
``build/formal/umb_spill_mutant.sv`` by a ``sed`` edit of
``rtl/umb_spill.sv``, and the rule stops unless the diff shows exactly
the six lines of that edit.

- ``spill_removal.sby``: the original and the mutated spill engine run
  side by side on the same free inputs, from a start of zeros. Every
  output is compared, the entry number only while its valid is high,
  because classify decodes it together with the valid. The one assumption
  (``read_order``) is that ``stored_done`` is high only while a
  ``stored_last`` read, handed over in an earlier cycle, is still owed.
  ``abc pdr`` proves it in about two minutes.
- ``read_order.sby``: ``read_order_checks`` is bound into the unchanged
  read scheduler and proves, by induction of depth 6 with ``smtbmc`` and
  yices (three clock cycles, since each takes two steps with multiclock),
  that the scheduler meets that assumption for any requests of the mover
  and the spill engine, from any state after a reset. It assumes that each
  partition answers each read once, a cycle or more after the issue
  register, with at most one bank answering in a cycle and idle return
  ports at zero, which is weaker than the interface specification's fixed
  latency. Seven helper invariants (slot states, the head pointer and the
  count of owed reads) make the property inductive. The slot registers
  keep their clock gates, so the proof runs with ``multiclock on`` and
  holds ``scan_en`` low. The scheduler's own assertion on returns is
  removed from the proof, because the return assumption states it.

Both parts count the owed reads the same way, and ``rtl/umb.sv`` connects
the spill engine's ``read_valid``, ``read``, ``read_ready`` and
``stored_done`` straight to the scheduler's spill port. The target fails
unless the ``status`` file of each part reads PASS, so a counterexample,
an undecided induction, a time-out (600 s in each ``.sby``) or a tool
error fails it::

    $ make prove-spill-removal
    [build/formal/spill_removal_prove] summary: engine_0 (abc pdr) returned PASS
    spill_removal prove: PASS 0 126
    [build/formal/read_order_prove] summary: engine_0 (smtbmc yices) returned pass for induction
    read_order prove: PASS 0 1
    PROVE PASS spill removal

``make prove-spill-removal-bad-input`` runs the target with each part's
assumptions or helpers taken out, and passes only when the target fails
with the expected status::

    [build/formal/spill_removal_unconstrained] summary:   failed assertion spill_removal_miter.same_remove_entry at spill_removal_miter.sv:143.5-143.107 step 12
    [build/formal/read_order_unconstrained] summary:   failed assertion umb_read_sched.\u_read_order_checks.read_order at read_order_checks.sv:101.7-101.74 step 5
    [build/formal/read_order_no_helpers] summary: engine_0 (smtbmc yices) returned FAIL for induction
    read_order no_helpers: UNKNOWN 4 1
    fails as expected: spill_removal unconstrained: FAIL
    fails as expected: read_order unconstrained: FAIL
    fails as expected: read_order no_helpers: UNKNOWN

The first trace raises ``stored_done`` in the phase's first cycle. The
second is a return for a tag with no read waiting. Without its helpers
the induction is undecided, and the target fails on it. A copy of
``spill_removal.sby`` with a 20 s time-out ended ``DONE (TIMEOUT, rc=8)``
with status ``TIMEOUT 8 2``, which the target does not take as a pass.

A monitor over the twelve bench runs saw 1,857 spills, whose last phase
lasted at least seven cycles before ``stored_done``.

Top: the opening link word
--------------------------

Mutant 25 writes 4 instead of 0 into the next field of the head chunk's
link word when a message opens. A walker follows a next field only when it
steps past the fourth beat of a chunk, and it reads the head's word only
after the close has fixed the number of stored beats. The fifth beat's
store has by then written the head's word again with the real next chunk,
and that write goes ahead of every link read.

This was not proved, since a proof needs classify, the link table and both
walkers together. A monitor bound into the top, outside the repository,
followed every link write and read over the twelve bench runs. It counted
14,066 opening writes, 3,441 reads of an opening word and 3,687 steps into
a next chunk, of which none used an opening word. On a copy of classify
that skips the head's second write, the monitor flagged such steps and the
workload run failed on wrong data at byte offset 256. The mutated RTL
passes all twelve runs.

Sign-off counts an output in every cycle, valid or not, so we looked for
any port that could show a link word, and found none:

- The registers that a configuration read returns are the thirteen of
  the interface specification (``ID`` to ``RING_READ_POINTER``), and
  none of them reads the link table.
- No notice carries a link field. The head chunk of ARRIVED comes from the
  allocation (or from UMT word B when it is announced again), and the
  handle and generation of every notice from the allocation, the command
  or the UMT word.
- Egress builds every DMA beat from the return buffer, the forward path
  (which also carries read-backs) and the message records of the mover
  and the spill engine, whose fields come from the command and the UMT
  word.
- Of the link word, only ``next`` is read by any logic (``umb.sv`` wires
  ``mover_link_data.next`` and ``spill_link_data.next`` and nothing
  else). It is loaded into ``walk_next`` on a link return, and
  ``walk_next`` reaches a read address, ``walk_chunk`` or ``link_chunk``
  only in a cycle with both ``walk_load`` and ``walk_enter``, which is the
  step past a fourth beat described above. The mutant turns 0 into 4,
  which has the same parity, so even the choice of link macro and the link
  grant's timing are the same.

A port can therefore show the mutant only if a walker steps out of a head
chunk on its opening word, which the store order above rules out for
every input that keeps to the link layer's rules. We left it argued and
wrote no bench phase. Stimulus outside those rules, such as the packets
of one message giving different lengths, was not tried.

Revision B: the shift run
-------------------------

``make sim-eco-bank`` ran the partition bench on revision B without its
``shift`` run, so mutant 10 went unchecked on that revision. ``tb/eco_bench.mk``
now lists ``shift`` with ``+test=shift``, as the base bench does, and all
five runs pass on the sources that ``make eco-src`` patched::

    bank refusal: BENCH PASS
    bank shift: umb_bank_tb: 145 cycles, 50 served, 4 refused, 28 credits, 0 full queues, 35 blocked drains
    bank shift: FIGURE write_priority_refusals 2
    bank shift: BENCH PASS
    bank random1: BENCH PASS
    bank random2: BENCH PASS
    bank write_priority: BENCH PASS

On a scratch copy of the patched RTL with entry 5, slice 2's test enable
tied to 0, the same run fails as on the base revision::

    ERROR cycle 70: rt_data of row 269, slice 2 is 2ad2d25c4a0ee36f570c9daf5e5a8d87, expected 7e401ca20736ee104c352fb52b8c3063
    BENCH FAIL with 1 errors

The extra bench of ``signoff/umb_bank_eco.toml`` then listed four runs
without ``shift``. It now lists ``+test=shift`` too, as the base
partition's does; its sign-off run is in the release record.

Results
-------

============================== ================ ================
mutants                        before           after
============================== ================ ================
partition, all                 29 of 30         30 of 30
partition, control             20 of 20         20 of 20
partition, own bench alone     29 of 30         29 of 30
top, all                       29 of 30         29 of 30
top, control                   19 of 20         19 of 20
============================== ================ ================

The "after" figures are from reruns on the tree of 74f5bc3, which merges
main's revision B patches. ``make eco-src`` still applies them exactly, and
the patched partition bench passes its four runs and ``shift``.

``mutants.keep`` takes a whole module out of the draw, so it was not used
for mutants 25 and 107, and both still show as survivors. ``make sim``
and ``signoff run signoff/umb.toml --only lock,design,bench`` passed on
that tree, and so did ``signoff run signoff/umb_bank.toml --only
lock,design,bench,coverage``.

The checks of the later round, on the tree of 84c9174 with the changes
above:

====================================== ================= ===========================
check                                  before            after
====================================== ================= ===========================
``make prove-spill-removal``           no target         PASS (126 s and 1 s)
``make prove-spill-removal-bad-input`` no target         3 of 3 fail as expected
``make sim-eco-bank``                  4 runs, no shift  5 of 5 pass
``make sim``                           not rerun         12 of 12 pass
top sign-off, lock, design and bench   not rerun         PASS, bench 16 of 16 items
                                                         in 129 s
====================================== ================= ===========================

The bench did not change, so the top's mutants were not run again. Not
checked: the ``shift`` run on a netlist, where ``scan_en`` shifts the
chains instead, and gate-level runs, which use only the design's own
bench. The proof assumes the partitions' return rule and does not prove
it on ``umb_bank``. It also holds ``scan_en`` low. The earlier variant
that raised ``stored_done`` for every spill release needed an edit of the
scheduler and was not repeated. ``make prove-spill-removal`` is not part
of the landing checks.
