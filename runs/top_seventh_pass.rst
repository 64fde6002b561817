Top level: seventh pass, one return bus along the strip
=========================================================

What crosses the cut at x 300 to 350 um
---------------------------------------

The sixth pass left every global-route overflow of the top in one column,
x 300 to 350 um, over the strip's whole height, and could not say which
nets crossed it, since most of the top's logic is flattened into
anonymous cells. This pass counted them on variant A's placement (the
main build's ``7_place.odb`` at f78286e): for every signal net whose pins
lie on both sides of a cut, the nearest named register, partition, macro
or port was found on each side by tracing through the anonymous cells.
The scripts were run from a scratch folder and are not in the flow.

Nets whose pins' bounding box spans each cut::

    x (um)    100   200   250   275   300   325   350   375   400   450   500   550   600   650   700
    nets     1436  1499  2474  2759  3727  4127  3474  3102  3301  3039  2508  2207  2028  1983   917

The largest groups across x 325 um, by source and sink::

     517  u_bank0 -> u_read_sched
     517  u_bank1 -> u_read_sched
     309  u_classify -> u_bank1, u_bank2, u_bank3, u_egress     (the write bus)
     176  u_classify -> u_bank2, u_bank3, u_egress              (the write bus)
     227  u_classify -> u_classify, u_notice
      99  u_notice -> u_completion_fifo

A quarter of the cut is the returns of the two western partitions. Each
return bit of every partition ran to one ``OR4x1`` at x 393 um (bit 5:
from ``u_bank0`` at x 18 um through six buffers, from ``u_bank1`` at
x 214 um, from ``u_bank2`` directly and from ``u_bank3`` at x 594 um), and
the OR's output then went east to the return buffer's slots. The RTL
wrote the merge as one expression, ``rt_data[0] | rt_data[1] | rt_data[2]
| rt_data[3]``, and flat mapping made a four-input OR of it, so the strip
carried up to three return buses between the partitions and the centre,
against the plan's one, whose OR stages stand above each partition
(plan, Floorplan).

The change
----------

The read scheduler now merges the returns in a chain of three OR stages
from the west, each a module of its own (``umb_return_stage``), which
synthesis keeps through logic mapping and flattens after it
(``synth_keep_modules`` in ``flow/umb/settings.tcl``). Synthesis stops if
a kept module is missing, or if one is still a module after flattening;
each of those checks was seen to fail once, on a misspelt module name and
on a script without the flattening. This is a change to the frozen RTL,
made for the report above. The top's bench passed 16 of 16 on it, and its
coverage and mutant groups passed (``signoff run signoff/umb.toml --only
lock,design,bench,coverage,mutants``), with the known survivors 26 and
107.

On the new global placement (a84a6ce, eight threads) the cut profile is::

    x (um)    100   200   250   275   300   325   350   375   400   450   500   550   600   650   700
    nets     1418  1504  2318  2761  3853  3487  2773  2632  2611  1921  1680  1402  1437  1916  1571

The cut at x 325 um lost 640 nets and the centre 700 to 1,100, but the
peak moved to x 300 um (3,853). Across it, the returns are now 307 bits of
the merged bus and 420 bits of ``u_bank0`` and ``u_bank1`` on their way
to the first stage's OR gates, which stand by ``u_bank1``'s pins, spread
over its 180 um edge; the rest is the write bus (467) and the control of
classification, the mover and the spill engine, whose cells reach from
x 70 to 325 um. The return buffer and egress moved east with the merged
bus (the read scheduler's median cell from x 544 to 662 um, egress's from
605 to 644 um).

Placement and the route probe
-----------------------------

The pass was built by make from synthesis on eight threads (a84a6ce),
with the flow's settings of the sixth pass otherwise (variant A: the
routability passes on, the timing-driven repair not kept). Global
placement converged; placement then repaired setup from -1,308 ps (the
reset's fanout into classification's 1,024 handle generation flops,
buffered by ``repair_design`` as a chain of seven BUFx12) to::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.0962, setup_tns_slow_ns -46.9796, hold_wns_slow_ns 0.0268, ...
        cells 71684, cell_area_um2 14850.3, utilization_pct 69.4, slvt_pct 2.2

against -192.7 ps and 73,080 cells on variant A. The worst paths are
still the egress read pointer's copies to the ``dma_tuser`` ports (-96 ps)
and classification's allocated epoch into the handles (-80 ps).

``make probe-umb`` (four threads) then global-routed the placement without
the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2255092        770112           34.15%             0 /  0 /  0
    M4             2655817        919816           34.63%             1 /  0 /  3
    M6             2016773        624407           30.96%             1 /  0 /  1
    Total         14396895       3133818           21.77%             2 /  0 /  4
    [INFO GRT-0018] Total wirelength: 2004465 um

Four overflows in three bins, all at x 300 um (one or two each), against
136 for variant A and 816 for variant B on the same probe, and 2.00 m of
wire against 2.26 m. The cut is gone at placement; the layout picture of
this placement is ``runs/umb_place.png``.

The tree
--------

Each partition's clock pin is now aimed so that the middle of its flops,
half-way between the view's min and max clock tree paths (170 and 220 ps
at SS, a latency of 195.2 ps), meets the top registers' mean, instead of
its latest flop (091af95). The target became 171.2 ps, for 143.0 ps
before::

    [INFO FLW-0085] u_bank3 on trunk_1_1_net and 0 pads: branch 36.5 ps, pin at 190.8 ps for 171.2 ps
    [INFO FLW-0085] u_bank2 on trunk_repeater_1_net and 1 pads: branch 35.1 ps, pin at 159.1 ps for 171.2 ps
    [INFO FLW-0085] u_bank1 on trunk_repeater_0_net and 1 pads: branch 38.9 ps, pin at 159.6 ps for 171.2 ps
    [INFO FLW-0085] u_bank0 on trunk_1_0_net and 0 pads: branch 36.3 ps, pin at 195.3 ps for 171.2 ps
    [INFO FLW-0132] clock at core_clk register pins (SS): 20957, 291.1 to 399.0 ps, mean 376.4 ps
    [INFO FLW-0132] clock at sram pins (SS): 4, 332.3 to 340.3 ps, mean 336.0 ps

The pins spread over 36 ps instead of 67, so on the tree's estimate the
partitions' flops lie from about 329 ps (centre partitions' earliest) to
415 ps (end partitions' latest). Of the top's 20,957 core_clk registers
all but seven lie between 330 and 399 ps; those seven (two of
``u_egress``'s slot flops, ``fwd_user[117]``, two ``mover_claim_handle``
and two ``u_notice.classify_entry`` flops, each alone on a clock gate's
copy) arrive at 291 to 323 ps and would set the flat skew at about
124 ps. They are not padded in this pass.

Since the bank's tree stage reads the same script, its content hash
changed with this commit although the bank, without partitions, does not
run the changed code. The bank's stamp was dated back by hand in the
main build folder so that its frozen database was not rebuilt. A clean
build of the bank from 6146690 in a separate build folder, on eight
threads (76 minutes to its views), came out the same: its synthesized
netlist, every database through ``12_eco.odb`` and ``final.odb``, the
final netlist, the LEF abstract and the slow Liberty view have the same
SHA-1 sums as the frozen build's, and the fill stage's SPEF differs only
in its date line.

After the tree's repairs at SS and FF::

    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1334, setup_tns_slow_ns -40.7379, hold_wns_slow_ns 0.0244, ...
        hold_wns_fast_ns 0.0100, cells 79641, cell_area_um2 16258.1, utilization_pct 70.1, slvt_pct 4.1

with 2,477 hold buffers (2,314 on the partition). The worst paths now run
from the read scheduler's head select through the release decision
(eight gates, 308 ps) to the enables of the egress slot gates' copies,
whose clock arrives at 257 ps: the enable reaches its 25 copies per slot
through a chain of ten wire and slew buffers, 597 ps from the last gate
of the decision to the farthest copy. The DMA output paths follow, from
the egress read pointer's first copy to ``dma_tuser`` (-81 ps, against
-164 ps after variant A's tree).

Global route
------------

Global route of the tree (``make build/umb/9_global_route.odb``, eight
threads) took 8.7 minutes and left 67 overflows, all horizontal and at
most one track short in a cell, against 424 for variant A and 1,464 for
variant B after their trees::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2253354        772188           34.27%             1 /  0 / 20
    M4             2655817        929288           34.99%             1 /  0 / 39
    M6             2016773        668830           33.16%             1 /  0 /  8
    Total         14395157       3247406           22.56%             3 /  0 / 67

They still lie in one column, x 275 to 325 um, over the strip's height
(overflow by 25 x 15 um bin)::

       y\x    275   300
       240      .     1
       225      .     6
       210      .     7
       195      .     6
       180      3    19
       165      1    20
       150      .     4

The repair on global route parasitics then ran for an hour on one thread
(repair_design 30 minutes, setup repair 15) and took setup from -232.4 ps
to -178.8 ps::

    [INFO FLW-0060] global_route: setup_wns_slow_ns -0.1788, setup_tns_slow_ns -150.7869, hold_wns_slow_ns 0.0221, ...
        hold_wns_fast_ns 0.0084, cells 80836, cell_area_um2 16535.7, utilization_pct 70.3, slvt_pct 4.9

The worst paths are the egress slot gates' enables (-179 ps) and, new on
global route parasitics, classification's discard flags into the entry
tails (-153 ps).

By the rule for starting a detailed route, this database is not ready:
the overflow is small and at most one track a cell, but it is still one
column, and setup is 179 ps short against the rule's 48 ps. The detailed
route was started anyway, on purpose, to learn whether the route now
converges where the fifth pass's did not and to measure the clock on
routed parasitics; its setup is not expected to close. A copy without the
repair (``route_repair 0``, in a worktree, eight threads) was routed from
the same tree at the same time, 22 minutes ahead.

Detailed route
--------------

Both detailed routes ran on eight threads with the flow's twenty rounds.
The copy without the repair, 22 minutes ahead, ended its first round
with as many violations as the fifth pass's::

    [INFO DRT-0199]   Number of violations = 72786.

Its second round left 29,449, and its third was at 29,377 a third of
the way through when it was stopped, 70 minutes in. Those counts are
not by themselves a sign of failure: the third pass's route, which ended
at 824 after twenty rounds in 4 hours 36 minutes on twelve threads, left
75,047 after its first round, 24,276 after its second and 4,696 after
its fourth (``runs/top_third_pass.rst``). Each of this route's rounds
took about 25 minutes on eight threads, so this session could not learn
where it would end.

The main build's route was stopped in its first round, since it repeats
the copy's netlist but for the repair's 970 buffers and 1,107 resized
cells, and the machine could not run it beside the experiment below
without oversubscribing its cores.

The cells' density on the global-routed database, by cell area over bin
area in 25 x 10 um bins of the strip, shows why the column is still the
router's problem::

    x 275 to 325, y 220 to 230 um: 86%      x 300, y 230: 77%
    x 275, y 230: 74%                       x 325, y 220: 74%
    the next densest bins:                  65 to 69%

The pocket at x 275 to 325 um, y 220 to 240 um holds 2,900 cells:
classification's handle table (1,184 scan flops, 183 of the 256 handle
gates, 278 OA222 and 224 OA22 of its one-hot reads) and 565 BUFx12f, 523
of them the tree builder's buffers below the handle gates. Each handle
gate clocks eight flops (epoch and generation), and every one of the
top's 376 gates was on the tree builder's list of nets, so each got a
buffer level of its own.

Small gates without a tree of their own (f7ea937)
-------------------------------------------------

Gates of at most twelve loads now drive them directly, sized to ICGx3,
and are left off the tree builder's list (``cts_gate_direct_max_sinks``
in ``flow/umb/cts.tcl``; an unknown cell stops the stage, FLW-0145, seen
once). The tree was built again from this pass's placement in a worktree
(six threads), and global-routed without the repair (eight threads)::

    [INFO FLW-0146] 305 clock gates of at most 12 loads drive them directly as ICGx3_ASAP7_75t_L
    [INFO FLW-0089] 80 trunk groups padded by 141 buffers of 32.5 ps: means 393.9 to 426.7 ps for 411.5 ps
    [INFO FLW-0132] clock at core_clk register pins (SS): 20957, 294.0 to 411.2 ps, mean 376.0 ps
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1335, setup_tns_slow_ns -46.0285, hold_wns_slow_ns 0.0177, ...
        hold_wns_fast_ns 0.0094, cells 78867, cell_area_um2 16062.2, utilization_pct 70.0, slvt_pct 4.8

On the tree before its repairs the densest 25 x 10 um bin of the strip
fell from 81% (x 275 and 300 um, y 220 um) to 68% (x 325, y 240 um),
with the rest at 66% or less. The tree stage's figures barely moved
(setup -133.5 ps against -133.4 ps, 2,465 hold buffers against 2,477,
774 fewer cells), and the latest register came 12 ps later (411 ps).
Global route then left 36 overflows, against 67::

    M2             2253381        765647           33.98%             1 /  0 /  7
    M4             2655817        935459           35.22%             1 /  0 / 24
    M6             2016773        664823           32.96%             1 /  0 /  5
    Total         14395184       3234811           22.47%             3 /  0 / 36

still in the column at x 275 to 325 um (at most 11 in a 25 x 15 um bin,
one track in a cell), with setup at -290 ps on global route parasitics
before any repair (classification's discard flags into the notice
queue's entries).

Its detailed route (worktree, seven threads beside the main build's
placement and tree) left 64,679 violations after its first round,
against 72,786 without the change, and 24,187 after its second (29,449
without the change, 24,276 on the third pass). It was stopped at landing,
in its third round, so its later rounds are not known.

Sign-off's size limit
---------------------

Sign-off's size check failed on a84a6ce's netlist: 54,128 cells, buffers
and ties aside, against its limit of 54,000, since three OR stages take
1,536 OR2 cells where the flat OR4 took 512. The merge now has two stages
(f5a0e44): the first joins ``u_bank1``'s return to ``u_bank0``'s, the
second joins ``u_bank2``'s and ``u_bank3``'s to that bus. The check then
passed with 53,611 cells (``signoff run --only lock,size``), and the top's
bench passed 16 of 16 on the change, with its coverage and mutant groups
(known survivors 26 and 107). This is the netlist of record from here on;
the figures above, from a84a6ce's netlist, were not rebuilt on it except
where said below.

The two-stage merge, placed and probed
--------------------------------------

f5a0e44 was built by make from synthesis to placement on eight threads::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.1150, setup_tns_slow_ns -61.6660, hold_wns_slow_ns 0.0277, ...
        cells 71859, cell_area_um2 15028.5, utilization_pct 69.5, slvt_pct 1.9

Its densest 25 x 10 um bin after placement is 60%. But the route probe
(``make probe-umb``, four threads) reads 75 overflows, against 4 for the
three-stage merge, all at x 300 um (3 to 25 a bin, at most two tracks in
a cell, 55 of them on M4), and 2.08 m of wire. The cut at x 300 um
carries 3,949 nets (3,853 with three stages), and the read scheduler's
and egress's median cells moved west, from x 662 and 644 um to 538 and
548 um: the second stage's OR3 stands between ``u_bank2``'s and
``u_bank3``'s pins, so the return buffer's slots no longer follow the
bus to the east. The size limit thus takes back part of what the chain
gained. Not tried in this session: three stages with 128 cells saved
elsewhere, or the small-gate tree on this placement (the 36 overflows
above were on the three-stage placement).

The tree of the netlist of record
---------------------------------

The tree of f5a0e44's placement, with the small gates driving their
flops (make, eight threads; the RTL and flow as at f5a0e44)::

    [INFO FLW-0146] 327 clock gates of at most 12 loads drive them directly as ICGx3_ASAP7_75t_L
    [INFO FLW-0089] 78 trunk groups padded by 143 buffers of 33.8 ps: means 390.1 to 422.2 ps for 407.4 ps
    [INFO FLW-0132] clock at core_clk register pins (SS): 20957, 300.2 to 412.5 ps, mean 375.0 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 158.3 to 195.1 ps, mean 176.7 ps
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.0650, setup_tns_slow_ns -22.1008, hold_wns_slow_ns 0.0188, ...
        hold_wns_fast_ns 0.0091, cells 78562, cell_area_um2 16171.3, utilization_pct 70.1, slvt_pct 4.5

with 2,161 hold buffers. Setup is -65.0 ps at SS, against -133.4 ps on
the three-stage placement's tree without the small-gate change; the
egress slot gates' enables no longer lead, and the worst paths are the
egress read pointer's copies to ``dma_tuser`` (-65 ps), then counters in
``u_cfg`` and the mover's check word into the handle states (-56 ps).
Which of the two changes gained what was not separated.

Its global route without the repair (worktree, eight threads) left 175
overflows, all in the column at x 300 um (6 to 50 a 25 x 15 um bin, at
most two tracks in a cell; 102 of them on M4), and read -171.6 ps of
setup at SS on global route parasitics. The two-stage merge's cut
therefore comes back after the tree as well: 175 overflows against 36 for
the three-stage merge with the same tree settings. Its detailed route was
not started.

What the next pass has to answer
--------------------------------

- The return merge within the size limit: three stages, the chain's own
  gain (4 probe overflows against 75), with 128 or more synthesized cells
  saved elsewhere, or two stages with the return buffer's slots kept to
  the east.
- The column at x 275 to 325 um on the netlist of record, with the small
  gates driving their flops: global route after the tree, the cells'
  density there, and a detailed route taken past its fourth round, where
  the third pass's had fallen to 4,696 violations.
- The egress slot gates' enables: 25 copies a slot, spread over 330 um
  from x 421 to 757 um and clocked 120 ps before their flops, take the
  release decision through a chain of ten buffers. Fewer, later-clocked
  copies, the slots' flops kept by the east edge (which would also answer
  the DMA outputs), or the slots as hold muxes rather than gates.
- Variant D (egress fenced to the east): the placer's GPL-0301 counted
  2,484 um2 of its own dummy instances in the fence's box, which holds
  only 15 um2 of fixed cells (taps); the fence-sizing change that counted
  the fixed cells was therefore withdrawn, and the placer's reading of
  the region was not explained in this session.
- Seven top registers alone on a gate copy reach the clock 50 to 85 ps
  before the rest; unpadded they set the flat skew over 100 ps.
