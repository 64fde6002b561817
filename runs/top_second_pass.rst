Top level: second pass with soft blockages below the macros
============================================================

This pass takes the floorplan of 99e06cf, with soft placement blockages
below both table-macro pairs (``runs/top_congestion.rst``), from synthesis
through global route and into detailed routing. It was built in a worktree
whose flow files equal 99e06cf's, against the partition's final views
(``build/bank_views_final``): placement on four threads, the clock tree and
global route on eight, and the route on twelve. Its synthesis is the one
before the RTL-match names (8241d04 merged them later), so its netlist is
the first pass's.

Clock tree
----------

The stage is the first pass's trunk, unchanged::

    [INFO FLW-0088] trunk of core_clk: 8 taps on a line at 195.8 um, 577 gates on 70 feeders from 11 drivers
    [INFO FLW-0132] clock at register pins (SS): 21139, 240.3 to 570.8 ps, mean 425.7 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 156.0 to 246.3 ps, mean 201.0 ps
    [INFO RSZ-0032] Inserted 2884 hold buffers.
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1462, setup_tns_slow_ns -50.8945, ... hold_wns_fast_ns 0.0094, ... cells 77363

Setup repair started at -227 ps over 3,024 endpoints and stopped at
-145 ps over 2,079. The worst paths run from ``u_classify.l_config`` and
``u_classify.l_first`` through the issue decision (about 28 cells) to
``bank_ready`` and classify's credits. The first pass's tree, on the
placement without blockages, ended at -63.7 ps over 1,145 endpoints.

Global route
------------

Ten extra rounds, congestion allowed, no repair (19 minutes)::

    M2             2256006        821117           36.40%             1 /  0 / 21
    M4             2655542       1040511           39.18%             1 /  0 / 37
    M6             2016773        769742           38.17%             1 /  0 / 8
    Total         14397214       3921534           27.24%             3 /  2 / 68
    [INFO FLW-0060] global_route: setup_wns_slow_ns -0.5070, setup_tns_slow_ns -952.9962, ... hold_wns_fast_ns -0.1322

That is 68 overflows, at most one a cell (44 at x 250 to 275 um and 22 at
x 400 to 425 um), against 1,175 on the first pass. On global route
parasitics the same paths read -507 ps: ``bank_ready[1]_reg`` is clocked
at 548 ps and ``bank_ready[3]_reg`` at 399 ps, and four of the path's
cells take 80 to 141 ps each on long wires.

Detailed route
--------------

The route stage allows twenty rounds. Its first round ended with 75,131
violations in 19 minutes, against 97,506 on the first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2279      0   1381      0    958      0    251      0     87      0     20
    Metal Spacing      101   1775      0   2565      0   2871      0    407      0    341      0     32
    Short                0   7108    523   3143     40   4488    150   1076    145   2706     31     77
    eolKeepOut           0  14233      0   4438      0   4987      0   1320      0    474      0     63

So the first round's violations fell by only a quarter while global
route's overflow fell to a seventeenth: most of them come from pin access
and the density of the strip's cells, not from overflow. The later rounds
converged:

===== ============ ==========
round violations   time (min)
===== ============ ==========
0     75,131       18.8
1     25,043       19.4
2     23,860       14.4
3     5,862        8.4
4     3,242        5.4
5     2,123        3.2
6     1,561        2.7
7     1,257        2.0
8     1,075        3.1
9     1,024        5.4
10    801          4.4
11    593          6.1
===== ============ ==========

The first pass stood at 21,433 after its four rounds. The route was still
running, in round 12 of 20, when this record was written, so there is no routed
database, ECO, GDS or sign-off run of this pass yet.

Setup on global route parasitics
--------------------------------

Part of the drop from -146 ps after the tree to -507 ps at global route
comes from the clock, and the rest from the data paths' routed wires. A
session on the global route database (its own script, with the stages'
scan enable false path) timed the register clock pins with both
estimates:

=============================== ===================== =====================
core_clk at register pins (SS)  placement estimates   global route
=============================== ===================== =====================
range                           156 to 571 ps         133 to 655 ps
2nd to 98th percentile          253 to 467 ps         264 to 590 ps
mean                            426 ps                489 ps
worst setup                     -146 ps               -507 ps
=============================== ===================== =====================

``bank_ready[1]_reg`` moves from 412 to 548 ps and ``bank_ready[3]_reg``
from 427 to 459 ps, so on the worst path at global route the clock went
from 15 ps in its favour to 89 ps against it, 104 ps of the drop. The tree is built and balanced on the placement
estimate, which takes each clock net as a Steiner tree at M5's resistance
and capacitance, and that balance does not hold once the nets are routed.
M4 to M7, where global route puts the clock nets, are no more resistive
than M5 in the kit's figures, so the change must come from the routed
nets' length (detours around the busy layers) or their capacitance. Which
of these it is was not measured. The first pass showed the same: 239
to 581 ps after its tree and 350 to 756 ps flat on its route. The tree
needs either clock routing that matches the estimate (its nets held to
M5 to M7, for example by a rule of their own) or a balance pass on routed
clock parasitics. Neither was tried here.

Without that false path the same session read -6.8 ns before any
parasitics: the route probe, which sets no exception, read -8.6 ns for
this reason.

The same floorplan on the RTL-match synthesis
---------------------------------------------

A second build of this floorplan, on the synthesis that 8241d04 merged
(array bits named by index, state encodings and flops without a reset
kept, 21,536 flops), ran beside it on four threads through global route.
Its worktree's flow files equal 8241d04's.

=============================== ===================== =====================
figure (SS)                     first pass netlist    RTL-match netlist
=============================== ===================== =====================
placed, ideal clocks            -124.6 ps             -23.2 ps
after the tree                  -146 ps, 2,079 ends   -72 ps (TNS -31.6 ns)
hold buffers                    2,884                 1,837
cells after the tree            77,363                78,577
global route overflow           68                    292 (218 at x 400 um)
global route parasitics         -507 ps               -521 ps
=============================== ===================== =====================

Its partitions' pins all hang on the trunk's first level and arrive at
240 to 243 ps for a target of 205 ps. Neither database of this build was
routed. Since global placement starts afresh for each netlist, the two
columns differ by more than the netlist, and the better tree figure is
not yet a reason to prefer one synthesis over the other.
