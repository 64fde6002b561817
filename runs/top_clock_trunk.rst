Top level: a trunk for core_clk
===============================

The stock tree builder clocks the top's core_clk registers 548 to 698 ps
after the port at SS on this placement, and its own branches to the far
ends of the strip already reach 665 ps before its latency balancer pads the
rest (run record of the top's clock tree on the final RTL). We tried a
trunk of our own on the same placement, the placed top of the current
floorplan on the older RTL, with the partition views of the final build.
Every trial below stops after the tree, before any repair, on three threads,
with placement parasitics. Arrivals are rising arrivals at SS, on core_clk
alone, and hold is counted at FF.

The trunk
---------

The trunk is a one-dimensional H-tree of BUFx16f along the strip. Its root
sits 8 um below the port, and two repeaters halfway to the quarter points
drive the first level. Levels two and three split at the eighth and
sixteenth points, so each of the eight taps sees the same five buffers and
the same wire lengths. Every flop goes to its nearest tap, and
``clock_tree_synthesis -clk_nets`` finishes the taps, every gated net and
match_clk.

The first try put the clock gates on the taps with the flops. The builder
then balanced neither side against the other, and the gated flops came 75
to 82 ps after the ungated ones under the same tap. A tap with 682 flops
also came 61 ps after one with eight on the same half, since each tap is
built on its own. The builder's own repair of clock nets buffered the
root's two halves unequally, 24 ps apart, and dont_touch on the trunk stops
the builder (RSZ-3006), so the trunk leaves that repair out.

Moving each gate afterwards onto a tree net whose arrival matched its
subtree delay did not converge: the moved gates loaded those nets, the
ungated mean rose from 424 to 488 ps in one pass, and the gates' errors
spread over -121 to +82 ps. What works is to take the gates off the taps
before the tree is built. Each tap's gates are halved by place into groups
of up to 12, each group gets a BUFx12f feeder at its centre, and up to
eight feeders share a driver that hangs on the tap's parent, one stage
ahead of the tap. A gate and the tree below it then take about as long as
the builder's subtree to the tap's own flops (median error 16 ps, against
39 ps with one driver for all of a tap's feeders).

What remains is levelled by padding. Each tap's flops and each feeder's
gated flops form a group, and BUFx4 buffers go in ahead of every group
until its mean is within half a buffer of the latest group's. The
partitions and SRAMs then hang on the trunk as before, with a reach of 150
and 120 um. The trunk, its feeders and their drivers are SLVT.

The stage at 3ce954f reads::

    [INFO FLW-0088] trunk of core_clk: 8 taps on a line at 190.6 um, 577 gates on 54 feeders from 11 drivers
    [INFO FLW-0089] 61 trunk groups padded by 69 buffers of 34.7 ps: means 404.3 to 435.4 ps for 418.4 ps
    [INFO FLW-0081] 4 macros on trunk_3_4_net: branch 151.7 ps, macros at 378.8 ps, registers at 413.8 ps
    [INFO FLW-0085] u_bank2 on trunk_repeater_1_net: branch 67.8 ps, pin at 158.6 ps for 193.8 ps
    [INFO FLW-0085] u_bank0 on trunk_1_0_net: branch 68.9 ps, pin at 247.4 ps for 193.8 ps
    [INFO FLW-0130] hold before repair at FF, scan endpoints: 635, worst -84.9 ps
    [INFO FLW-0130] hold before repair at FF, logic endpoints: 1072, worst -79.1 ps
    [INFO FLW-0130] hold before repair at FF, sram endpoints: 16, worst -6.5 ps

Results
-------

The stock column is the stage's saved tree on the same placement. A
partition's flops are taken at its pin's arrival plus its view's insertion
delay (220 ps at SS).

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - stock tree
     - trunk (3ce954f)
   * - core_clk registers
     - 548.4 to 698.0 ps, mean 618.0
     - 395.9 to 595.7 ps, mean 428.3
   * - registers, 2nd to 98th percentile
     - 564.1 to 668.4 ps
     - 405.9 to 446.3 ps
   * - SRAM clock pins
     - 575.9 to 579.7 ps
     - 382.8 to 386.5 ps
   * - partition pins
     - 369.0 to 459.3 ps
     - 158.6 to 247.4 ps
   * - partitions' flops
     - 589.0 to 679.3 ps
     - 378.6 to 467.3 ps
   * - every flop and SRAM, spread
     - 149.6 ps
     - 217.1 ps
   * - setup before repair
     - -506.0 ps, 2,664 endpoints, TNS -164.5 ns
     - -495.0 ps, 2,441 endpoints, TNS -139.5 ns
   * - hold endpoints before repair (FF)
     - 3,509, worst -90.1 ps
     - 1,723, worst -84.9 ps
   * - clock cells (tree, delay and trunk buffers)
     - 3,311
     - 3,222

The whole stage at 3ce954f, with repair, ran once on the trunk (about 50
minutes on three threads) against the stock stage's own run on this
placement::

    [INFO RSZ-0032] Inserted 5658 hold buffers.
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1301, setup_tns_slow_ns -4.7094, hold_wns_slow_ns 0.0207,
      ... hold_wns_fast_ns 0.0098, cells 80652, cell_area_um2 14493.4, utilization_pct 69.2, slvt_pct 3.1

.. list-table::
   :header-rows: 1

   * - after repair
     - stock tree
     - trunk (3ce954f)
   * - setup at SS
     - -187.7 ps, TNS -62.3 ns, 2,558 endpoints
     - -130.1 ps, TNS -4.7 ns, 328 endpoints
   * - hold buffers
     - 11,605
     - 5,658
   * - cells, cell area
     - 86,712, 14,954.8 um2
     - 80,652, 14,493.4 um2

The stage's clock report reads core_clk at 139.7 to 595.7 ps at SS and at
most 386.0 ps at FF, its minimum being a partition pin. The worst setup
endpoint after repair is still a read scheduler slot gate's enable. The
endpoint counts are those of the repair's last row, with its own margin.

Before repair the worst setup path is the same in both, from a partition to
a read scheduler slot gate's enable, which the RTL of this placement still
drives from the partitions' return. The trials on the way gave:

.. list-table::
   :header-rows: 1

   * - try
     - registers
     - 2nd to 98th pct
     - hold endpoints
   * - gates on the taps, root on the trunk's line
     - 339.5 to 633.6 ps
     - 402.1 to 538.2 ps
     - 1,670
   * - root at the port, repeaters, gates moved after the tree
     - 366.0 to 596.8 ps
     - 428.4 to 581.9 ps
     - 2,293
   * - feeders, padding to a target that moved with each round
     - 437.9 to 619.1 ps
     - 451.6 to 511.1 ps
     - 1,985

A try with one feeder driver for each tap lost its figures to an error in
its script after the tree, and only its gate error is quoted above. The
first try's SRAMs hung on a net at the far end of the strip (682.7 ps, 229
hold endpoints at their pins), which the 120 um reach now prevents.

Weak points
-----------

- Flops behind two gates are not balanced. 121 core_clk registers read
  over 470 ps, 72 of them behind two gates, up to 596 ps. They make the
  whole range and most of the spread.
- The partitions' pins can only take nets of the trunk's first levels. Two
  partitions land 35 ps early and two 49 to 54 ps late against the 194 ps
  target, so their flops span 379 to 467 ps against the registers' 406 to
  446.
- The padding aims at the latest group, which here is a gated group 40 ps
  after the ungated taps, so it costs insertion. Padding of neighbouring
  feeders moves each other's arrival: in a trial of the same rounds, the
  third round still changed four groups.
- The tree below the gated nets and the taps gets no repair of its clock
  nets. No clock pin was over its 320 ps slew limit, and the worst
  register clock pin slew was 111 ps.

On the final RTL
----------------

The whole stage was run again with the trunk at 2ed74a7 (main's first-pass
options and the HB hold cells merged in) on the final RTL's placed top,
main's ``build/umb/7_place.odb`` of that pass, on four threads::

    [INFO FLW-0088] trunk of core_clk: 8 taps on a line at 190.8 um, 577 gates on 69 feeders from 12 drivers
    [INFO FLW-0089] 76 trunk groups padded by 105 buffers of 30.7 ps: means 408.0 to 434.7 ps for 422.1 ps
    [INFO FLW-0081] 4 macros on trunk_gates_3_1_net: branch 130.0 ps, macros at 392.7 ps, registers at 415.2 ps
    [INFO FLW-0132] clock at register pins (SS): 21139, 238.9 to 580.6 ps, mean 425.7 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 158.7 to 247.3 ps, mean 202.9 ps
    [INFO FLW-0130] hold before repair at FF, logic endpoints: 1125, worst -69.8 ps
    [INFO RSZ-0032] Inserted 3124 hold buffers.
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.0637, setup_tns_slow_ns -6.8013, ... cells 77508, slvt_pct 2.9

The register range includes match_clk (about 205 to 255 ps). Setup ends at
-63 ps over 1,145 endpoints, the worst at ``bank_ready[2]_reg/D``, which a
partition drives: two partitions' pins came 35 ps ahead of their target.

.. list-table::
   :header-rows: 1

   * - final RTL, whole stage (SS, placement parasitics)
     - stock tree (8a4622d)
     - trunk (2ed74a7)
   * - setup after repair
     - -131 ps, 2,952 endpoints, TNS -97 ns
     - -63 ps, 1,145 endpoints, TNS -6.8 ns
   * - registers' clock
     - 239 to 723 ps, mean 617
     - 239 to 581 ps, mean 426
   * - hold buffers
     - 4,213
     - 3,124
   * - cells
     - 78,747
     - 77,508

This is the tree that the top's first routed pass went on with (run record
of that pass).

Not checked
-----------

Arrivals were read at SS and hold at FF, with placement parasitics. Global
route and signoff's own latency and skew checks were not run on the trunk,
and the repaired stage ran once, on the placement of the older RTL. The SLVT trunk
was not compared with an LVT one on its own. The partition level was
checked by running its stage before repair with the old and new scripts on
its placed database: the tree databases and logs were identical.
