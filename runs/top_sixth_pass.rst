Top level: sixth pass, a placement that converges
=================================================

Why the fifth pass's detailed route failed
------------------------------------------

The fifth pass's global route was clean enough to start detailed routing
(40 overflows, setup -36 ps on global-route parasitics), yet the router's
first round left 72,246 violations in 20.6 minutes on eight threads. Its
global-routed database (``9_global_route.odb`` of that pass) was read
again before it was lost, and three things were measured on it.

Global placement had diverged. The log of its global placement ends::

    [WARNING GPL-0998] Divergence detected, reverting to a previous state.
    [INFO GPL-0999] Revert to iter: 2978 overflow: 0.193

Two settings led there. The timing-driven passes ran ``repair_design``
on the placement and kept its netlist (17,757 buffers removed and 14,165
inserted, area down 19.4%, new target density 0.47), and the
routability-driven passes then ran 27 rounds whose congestion never met
their target (the smallest was 1.0188). The half-perimeter wirelength
jumped by 26% at an overflow of 0.1036 and the placer went back to the
state at 0.193. An earlier top placement of the same netlist, with the
same settings but no divergence, had ended at 0.0998.

The strip was packed at its centre. The cell area over row area in
25 x 10 um bins reached 55 to 88% in the strip's centre (x 200 to 475 um,
y 200 to 250 um), while its ends were nearly empty.

The router's violations lay in the same place. A detailed route of that
database on eight threads, stopped after its first round, reported 88,093
violations, of which its report file lists 50,931. By type and layer the
largest were M2 end-of-line keep-out (15,378), M2 recheck (7,830), M2
short (7,786) and M4 short (5,541). Binned by position, they filled the
column x 300 to 337 um (up to 3,748 in one bin at y 200 um) and the
strip's centre (x 200 to 475 um). Pin access was not the cause: the
fifth pass's route log had no standard-cell pin without an access point.

Global route's overflow count (40) did not foresee this; the local cell
density and the placer's divergence did.

Placement variants
------------------

Each variant was placed from the fifth pass's scan-stitched database
(the same inputs as this pass) on four threads, and timed at SS on
placement parasitics:

=============================================== ================ ==================================== ============
variant                                          global placement setup WNS / TNS, failing endpoints   densest bin
=============================================== ================ ==================================== ============
fifth pass (repair kept, routability passes)    diverged, 0.193  +0.2 ps / 0                          88%
A: repair not kept, routability passes          2,977 iter, 0.099 -192.7 ps / -26.7 ns, 709           about 58%
B: repair not kept, no routability passes       385 iter, 0.0994  -113.5 ps / -52.7 ns, 1,150          about 58% (one bin 74%)
C: B at target density 0.65                     409 iter, 0.0993  -90.1 ps / -35.0 ns, 876             about 70%
D: B with the egress unit fenced to the east    not finished                                           
=============================================== ================ ==================================== ============

The spread placements cost setup at placement, where the clumped one met
it. B's worst path runs from the egress unit's slot register through
its output multiplexer, in the strip's centre, to ``dma_tuser[41]`` on
the east edge, over a 52 fF wire that one BUFx16f drives in 278 ps: the
egress unit's cells spread from x 350 to 800 um, and the port's budget
leaves 422 ps inside the block. Variant D, which fences the egress unit
against the east edge, was meant to answer that path; its placement was
cut off by the end of the session and was not read.

This pass takes B (``place_keep_resize_below_overflow 0`` and
``place_routability_driven 0`` in ``flow/umb/settings.tcl``), the one
with the lowest density at the strip's centre, and leaves the setup of
placement to the repairs of the tree and of global route, which took the
fifth pass from -225 ps to -36 ps. Global placement now stops with an
error when the placer reports a divergence (``placement_divergence`` in
``flow/scripts/global_place.tcl``), rather than going on with the
reverted state. That check was run on the fifth pass's global-placement
log, where it reported "global placement diverged and reverted to
iteration 2978 at overflow 0.193", and on a converged log, where it
reported nothing.

The pass, built by make
-----------------------

Both levels were built by make from an empty build folder at 74abd77 on
eight threads: the partition to its abstract in about an hour, and the
top from synthesis to its global route (``make
build/umb/9_global_route.odb``). The partition came out with the frozen
database's figures (its ECO check: setup +10.6 ps, hold +8.7 ps, 2,314
hold buffers) and signed off, and so did revision B from it (see
``runs/runs.csv``, rows ``sixth_pass_bank`` and ``sixth_pass_bank_eco``).

The top's global placement converged, and placement matched the
four-thread trial of variant B figure for figure::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.1134, setup_tns_slow_ns -52.6601, ...
        cells 73080, cell_area_um2 15386.7, utilization_pct 69.7, slvt_pct 2.7

The tree stage repaired setup to -56.2 ps at SS (worst ``dma_tuser[39]``)
and hold to +8.7 ps at FF. On the tree's estimate the core clock reaches
the top's registers from 308.0 to 409.1 ps and the partitions' clock pins
from 160.8 to 195.7 ps::

    [INFO FLW-0132] clock at core_clk register pins (SS): 20957, 308.0 to 409.1 ps, mean 378.6 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 160.8 to 195.7 ps, mean 178.2 ps

Global route then failed the gate for detailed routing. After 43.5
minutes, and with the non-default rule dropped on two trunk nets, it left
1,464 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2253293        869272           38.58%             3 /  0 / 464
    M4             2655817       1092784           41.15%             4 /  0 / 647
    M6             2016773        667064           33.08%             3 /  0 / 329
    Total         14395096       4172605           28.99%            13 /  0 / 1464

Every one of them is horizontal, and all lie in one column, x 300 to
350 um, over the strip's whole height (overflow by 25 x 15 um bin,
binned from the congestion report)::

       y\x    300   325   400
       240     39    65     .
       225     75   133     .
       210     79   198     .
       195     78   183     .
       180    100   174     .
       165     95   164     1
       150     29    50     1

No more than three tracks are missing in any one cell, but the column
is a cut that the whole strip's height does not carry: the east-west
traffic of the top (the partitions' return buses to the read scheduler
and egress, the write data from ingress and classify, and their
buffering) crosses it between the western partitions and the eastern
half. The strip offers M2, M4 and M6 across its 85 um, and the
partitions below offer nothing, because the partition's abstract blocks
every layer that it uses whole, M6 included. The repair on global route
parasitics was stopped after 33 minutes in its first pass; the database
was not routed.

Probes of the cut
-----------------

``make probe-umb`` on this pass's placement, which global-routes it
without the tree, read 816 overflows in the same column (x 300 to 350 um,
15 to 109 a bin). Three ideas were then judged by the same probe, each
placed on four threads from this pass's scan-stitched database in a
worktree:

=================================================== ========= ========================== =========== ==================
variant                                              overflow  where                      wire (m)    place setup WNS/TNS
=================================================== ========= ========================== =========== ==================
this pass (B: routability passes off)               816       x 300 to 350, whole strip  2.54        -113.4 ps / -52.7 ns
C: B at target density 0.65                         774       x 300 to 350 (up to 131)   2.39        -90.1 ps / -35.0 ns
M6 open over the partitions (B's placement)         836       x 250 to 350, over u_bank1 2.52        -113.4 ps / -52.7 ns
A: routability passes on, the repair not kept       136       x 300 to 325 (up to 23)    2.26        -192.7 ps / -26.7 ns
=================================================== ========= ========================== =========== ==================

For the third idea the partition's abstract was written with its M6
obstructions taken from the partition's own shapes (its supply straps,
5.4 um apart, and some 1,500 um of signal wire, 15% of its area) instead
of one block over the whole partition, so that the top could cross the
western partitions on M6. Global route then had 38% more M6 and twice the
M7, but the overflow moved rather than fell: 242 of it vertical on M7
over ``u_bank1`` (y 90 to 150 um), where the top's M7 supply straps stand,
and the strip's column kept 236 on M2 and 261 on M4. The change was made
in a worktree only (a merge of the two abstracts in
``flow/scripts/abstract.tcl``, whose check failed as it should on a layer
that the partition does not use) and is not in the flow.

Variant A spreads the cells that sit where the placer's own congestion
estimate is high (its cells were inflated by 35% over 2,638 rounds), and
it is the only one that takes the cut down, with less wire as well. Its
global placement converged (2,977 iterations, overflow 0.099), where the
fifth pass's, with the repair kept, diverged. It costs setup after
placement (-192.7 ps at SS, but over 709 endpoints against 1,150), which
is left to the tree's and global route's repairs. A is the flow's
setting from this record on, and its tree and global route were run next
(below).

Variant A through the tree
--------------------------

Variant A's placement, on four threads in its worktree, was taken on
through the tree on eight. The main tree's build of the same settings
(f78286e, eight threads) gave the same global placement figures
(``setup_wns_slow_ns -0.6392, setup_tns_slow_ns -1106.4014``), so the
placer's result does not depend on the thread count here. After the tree
and its repairs::

    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1641, setup_tns_slow_ns -9.8085, hold_wns_slow_ns 0.0205, ...
        hold_wns_fast_ns 0.0100, cells 81441, cell_area_um2 16877.0, utilization_pct 70.5, slvt_pct 4.5
    [INFO FLW-0132] clock at core_clk register pins (SS): 20957, 290.8 to 398.0 ps, mean 373.7 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 128.8 to 196.2 ps, mean 162.4 ps

Setup misses by 164 ps at SS on the DMA outputs, and every one of the
worst paths is the same kind: from an egress slot register through some
ten buffers and wire buffers, the unit's output multiplexer (an OA22) and
three more wire buffers to a ``dma_tuser`` or ``dma_tdata`` port on the
east edge, 593 ps from the register's clock pin to the port against the
422 ps that the port's 500 ps budget leaves. The routability passes spread
the egress unit further from the east edge than variant B did (-56.2 ps
on the same paths after B's tree). Keeping the egress unit's output
registers and multiplexer against the east edge (variant D, a fence,
whose placement was cut off before it was read) is the next placement to
judge; the tree's and global route's repairs do not reach this path,
because its delay is wire.

The partitions' clock pins spread over 67 ps (``u_bank1`` and ``u_bank2``
at 129 ps, ``u_bank0`` and ``u_bank3`` at 190 to 196 ps) against one target
of 143 ps, with no pads on any of the four branches: the two end
partitions' branches are longer than the target allows, so the flat skew
over both levels will miss its 100 ps unless the centre branches are
padded to the ends' arrival or the target is raised to it.

Variant D stopped in global placement: the east fence (A's settings with
``place_fences {east {egress}}``, worktree, four threads) took 6,305 of
the egress unit's cells into a box x 724.5 to 759.4 um over the strip's
height, sized for 1,434 um2 of cells at the fence utilization, but the box
already held 2,484 um2 of fixed cells, so the placer refused it::

    [INFO FLW-0121] fence east (egress): 6305 cells, 1434 um2, x 724.5 to 759.4 um
    [ERROR GPL-0301] Utilization 203.282 % exceeds 100%.
    [ERROR FLW-0078] global placement: GPL-0301

The fence's width is computed from the fenced cells alone; it has to count
the fixed cells already in the box before D can be judged. What those
fixed cells are was not broken down; the box is where the east ports'
buffers, taps and end caps stand. That change was not made in this session.

Variant A's global route (worktree, eight threads, 26 minutes) left 424
overflows, against 1,464 for this pass's placement, with the non-default
rule dropped on the same two trunk nets::

    M2             2253255        903483           40.10%             2 /  0 / 143
    M4             2655817       1090564           41.06%             2 /  0 / 212
    M6             2016773        698041           34.61%             2 /  0 / 69
    Total         14395058       3680180           25.57%             6 /  0 / 424

They lie in the same column, at most two tracks short in a cell::

       y\x    275   300   325
       240      .    22    11
       225      .    38    32
       210      .    48    26
       195      .    51    19
       180      .    48    23
       165      .    54    25
       150      1    17     7

That is still a cluster, so by the gate for detailed routing (a few
isolated cells at most, setup within about 5% of the period) A is not
ready either: its setup is -164 ps after the tree, and its repair on
global route parasitics was stopped at landing. The main tree's build of
A (f78286e, eight threads) was still running at landing.

What the next pass has to answer
--------------------------------

- The cut at x 300 to 350 um: which nets cross it, by unit. Most of the
  top's logic was flattened into anonymous cells, so the names in the
  congestion report could not be traced to units in this session; a map
  by the RTL's own hierarchy (keeping the units' names through synthesis,
  or tracing each net's fan-in to its named registers) is the first step.
- The egress unit's DMA outputs: the fence, sized with the fixed cells in
  its box, then placed and probed.
- The partitions' clock pins: pad the centre branches or raise the target
  to the end branches' arrival, and measure the flat skew on the tree.
