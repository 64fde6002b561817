Top level: register names for the RTL match
============================================

The RTL match (sign-off's ``rtl`` check) compares the final netlist with
the RTL register by register, and it pairs the registers by name. On the
top's first routed pass (run ``top_first_pass``, whose synthesized netlist
is the same byte for byte as synthesis at aeaff12) it failed::

    FAIL  rtl          3 of 6 items passed, 1088 s
            fail outputs: 266 of 965 outputs differ from the RTL: cpl_data[0], ...
            fail registers: 2509 of 19298 registers' next states differ from the RTL: ...
            note: 2337 registers of the RTL have no partner: u_mover.queue_head_select[2], ...
            note: 2202 registers of the final netlist have no partner: dropped_issued[0], ...

The partition passes the same check with the same synthesis script.

Cause
-----

Two naming differences left most of the top's registers without a
partner, and every register whose next state reads one of them then
differed in the check's random runs.

- Arrays. Synthesis reads the RTL with ``--no-implicit-memories``, so an
  unpacked array becomes one flat vector, with element 0 in its top word,
  and ``splitnets`` names its bits ``storage[1031]``. The RTL match names
  the bits of every array that a read with implicit memories takes as a
  memory by index and bit, ``storage[3][7]``. The top has 18 such arrays,
  among them the completion FIFO's words (``u_completion_fifo.storage``,
  2,048 bits), classify's per-epoch counts (``stored_count``, 144 bits)
  and the mover's slot entries and queue states.
- State machines. Yosys's ``fsm`` pass recoded three state registers to
  one-hot: ``u_spill.phase`` from 4 to 9 bits, ``u_mover.walk_phase``
  from 2 to 3 and ``u_notice.scan`` from 2 to 4. The low bits kept the
  RTL's names with another meaning.

Fix
---

Two settings of the top (commit 419f7de), both off for the partition:

- ``synth_memory_names 1``. Synthesis reads the design a second time with
  implicit memories, only to list each memory's name, width, size and
  offset, and then renames the flat bits to ``NAME[index][bit]`` before
  ``rename -wire`` names the flops (3,990 bits in all). Only a declared
  size tells which way an array runs, so an array declared with a range
  stops synthesis. On a copy of the RTL with ``stored_count [15:0]`` it
  stopped with::

      ERROR: TCL interpreter returned an error: u_classify.stored_count: declared at rtl/umb_classify.sv:1420 with other than one size dimension

- ``synth_recode_fsm 0`` passes ``-nofsm`` to ``synth``.

The partition's netlist from the new script is the same byte for byte as
from the old one.

Both settings are needed. With the names alone and the state machines
recoded, the check still found ``u_spill.phase`` and ``u_notice.scan``
without a partner, and 567 registers' next states differed instead of 434.
Reading the top with implicit memories in synthesis itself was also tried.
It gave the ``[index][bit]`` names, but Yosys's memory passes joined the
rows of ``stored_count`` and ``slot_entry`` into wider words
(``stored_count[0][35]``), so 150 bits still found no partner.

Results
-------

The check was run with ``--only rtl`` on the scan-stitched database
(``5_scan.odb``) of 419f7de, built on two threads against the partition's
final views. The equivalence check passes on the same database::

    PASS  equiv        6 of 6 items passed, 38 s

=========================================== ================ ================
figure                                      before           after
                                            (first pass)     (419f7de, scan)
=========================================== ================ ================
RTL registers without a partner             2,337            115
netlist registers without a partner         2,202            21
outputs that differ                         266 of 965       12 of 965
registers' next states that differ          2,509 of 19,298  434 of 21,450
macro inputs that differ                    20 of 2,412      20 of 2,412
check time                                  1,088 s          420 s
synthesized cells                           56,446           56,520
synthesized area                            9,940.8 um2      9,944.9 um2
flip-flops                                  21,139           21,131
=========================================== ================ ================

The eight fewer flops are the one-hot state bits. The 74 extra cells come
from the new names, which change the order in which Yosys and ABC take the
logic. With ``-nofsm`` alone the top had 56,319 cells.

What still fails
----------------

The check still fails::

    FAIL  rtl          3 of 6 items passed, 420 s
            fail outputs: 12 of 965 outputs differ from the RTL: dma_tuser[116], dma_tuser[117], ...
            fail registers: 434 of 21450 registers' next states differ from the RTL: mover_claim_state, spilled_issued, ...
            fail macros: 20 of 2412 macro inputs differ from the RTL: u_chain.u_umt_b.u_macro/addr_in[0], ...

None of the 115 RTL registers left without a partner is misnamed. Synthesis
keeps no flop of their own, and none of them has a reset:

- 37 are only ever loaded with a constant, and synthesis replaces them with
  it. These are the zero field of each egress slot's DMA descriptor
  (``u_egress.gen_slot[*].beat_inverted[127:116]``), a fixed message kind
  bit (``mover_messages[97]`` of each message) and fixed notice type bits
  (``u_notice.announce_hold[0]`` and bit 1 of egress's notice queue, which
  holds only moved and spilled notices).
- 57 are loaded in the same cycle with the same value as another register,
  and are merged into it. Among them are the top binary bit of each FIFO
  pointer and its Gray bit, the claim index and the claim handle
  (``u_classify.mover_claim_index``), the UMT write handle
  (``u_chain.umt_pending_handle``), the spill message's handle, the read
  requests' beat, row and last bits, and bits 0 and 2 of the mover's
  notice types.
- 21 have partners by name but differed in the random runs, because they
  read the registers above: ``mover_claim_state``, ``u_notice.scan``, the
  notice counts (``dropped_issued`` and the others) and one of the
  ``stored_count`` words. The word differs from run to run (word 4 here,
  word 9 in the run with recoded state machines).

The check's random runs start every register from a random state, and an
RTL register without a partner starts from its own value. Until its first
load it then differs from the netlist's constant or merged flop, and so
does whatever reads it. The 12 outputs are the DMA descriptor's zero
field, which the RTL drives from the slot register even while
``dma_tvalid`` is low. The 20 macro inputs are the UMT macros' address and
enables, which come from the merged write handle and write valid.

A ``[[retimed]]`` entry that listed the 94 constant and merged registers
was tried on a scratch copy of the configuration. It changed no point of
the check's list, because the random runs themselves see the difference,
so it was not kept. Keeping the flops would need a change in synthesis's
own optimizations. ``-keepdc`` on every optimization pass of the top kept
405 more flops, about 290 more than the RTL match has, and added 1.7% to
the area, so it was not pursued.

Not run
-------

This netlist was taken only as far as scan stitching. Placement, the clock
tree and routing have not been run on it, and neither have the whole
sign-off run, the gate-level bench or the scan flush check. The clock
gates that are named after the arrays' first flops now carry the new
names (``u_completion_fifo.storage[0][0]_clock_gate``, for example), and no
script or constraint of the project refers to the old ones.
