Top level: eighth pass, the mended RTL and the strip's M2 rails
================================================================

The eighth pass lays out the top once with every RTL repair of
``runs/rtl_repairs.rst`` and the strip's new M2 rails (8ffdfaa). The flow
and floorplan are the seventh pass's (two-stage return merge, small gates
driving their flops). The partition was rebuilt from synthesis on this
machine first, since its cache was empty: its ECO stage read +10.6 ps
setup at SS and +8.7 ps hold at FF, as the frozen database did.

Everything below was built by make in the main build folder on eight
threads.

The grid alone
--------------

Before the RTL mends landed, the netlist of record (f5a0e44's RTL) was
placed with the M2 rails (629ddf7), to see what the rails cost routing.
They take 10% of M2's resource, and the probe still read fewer overflows
than without them::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.1114, setup_tns_slow_ns -81.1302, ..., cells 72059
    [INFO FLW-0140] route probe: 13 overflow in the congestion report
    M2             2017627        710445           35.21%             1 /  0 /  2

So the rails do not decide the strip's congestion. Their DRC and IR
figures wait for a routed top.

Placement and the route probe
-----------------------------

With every mend (53,837 logic cells by sign-off's size check, 226 more
than before)::

    [INFO FLW-0060] place: setup_wns_slow_ns -0.0689, setup_tns_slow_ns -24.8914, hold_wns_slow_ns 0.0270, ...
        hold_wns_fast_ns 0.0099, cells 72593, cell_area_um2 15146.1, utilization_pct 69.5, slvt_pct 2.8
    [INFO FLW-0140] route probe: 2 overflow in the congestion report

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             2655817       1017701           38.32%             1 /  0 /  1
    M6             2016773        708279           35.12%             1 /  0 /  1
    Total         14159127       3266566           23.07%             2 /  0 /  2
    [INFO GRT-0018] Total wirelength: 2079745 um

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup at SS
     - TNS
     - probe overflows
   * - seventh pass, netlist of record
     - f5a0e44
     - -115.0 ps
     - -61.7 ns
     - 75
   * - grid alone
     - 629ddf7
     - -111.4 ps
     - -81.1 ns
     - 13
   * - eighth pass
     - 8ffdfaa
     - -68.9 ps
     - -24.9 ns
     - 2

The worst endpoint after placement is still a DMA output
(``dma_tuser[85]``, -69.6 ps in the repair's last line). The RTL mends
touch no DMA path, and the allocator's scanner, whose path the mends
lengthened, is not among the worst. Placement moves with any change of the
netlist, so the gain is not credited to one change.

The picture (``runs/umb_place.png``) is of this placement.

The tree
--------

The tree stage is the seventh pass's (partition pins aimed at the
registers' mean, small gates driving their flops)::

    [INFO FLW-0085] u_bank0 on trunk_1_0_net and 0 pads: branch 36.0 ps, pin at 195.2 ps for 175.0 ps
    [INFO FLW-0132] clock at core_clk register pins (SS): 20998, 299.5 to 408.7 ps, mean 381.3 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 185.3 to 195.2 ps, mean 191.5 ps
    [INFO RSZ-0032] Inserted 2244 hold buffers.
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.0838, setup_tns_slow_ns -6.4134, hold_wns_slow_ns 0.0192, ...
        hold_wns_fast_ns 0.0091, cells 79648, cell_area_um2 16333.6, utilization_pct 70.2, slvt_pct 4.8

.. list-table::
   :header-rows: 1

   * - tree
     - commit
     - setup at SS
     - TNS
     - hold at FF
     - hold buffers
   * - seventh pass, netlist of record
     - f7ea937
     - -65.0 ps
     - -22.1 ns
     - +9.1 ps
     - 2,161
   * - eighth pass
     - 8ffdfaa
     - -83.8 ps
     - -6.4 ns
     - +9.1 ps
     - 2,244

The worst endpoint is a DMA output again (``dma_tuser[38]``, -83.1 ps in
the repair's last line). The partition pins sit 10 to 20 ps above their
175.0 ps target, and the core_clk registers spread over 109 ps on the
tree's estimate, so the flat skew limit of 100 ps is still not met there.

Global route
------------

Global route of the tree (make, eight threads, 8 minutes 45 seconds)
left 9 overflows, at most one track short in a cell, against 175 on the
seventh pass's netlist of record and 67 on the three-stage merge::

    [INFO GRT-0096] Final congestion report:
    M2             2015583        724910           35.97%             1 /  0 /  1
    M4             2655817       1036725           39.04%             1 /  0 /  8
    Total         14157386       3369296           23.80%             2 /  0 /  9
    [INFO GRT-0018] Total wirelength: 2151523 um
    [INFO FLW-0060] global_route: setup_wns_slow_ns -0.1799, setup_tns_slow_ns -123.2618, ...
        hold_wns_fast_ns -0.0150, hold_tns_fast_ns -0.3316, cells 79648

The stage ran without its repair on global route parasitics (f9f1602),
which had taken an hour on one thread on the seventh pass. Setup read
-179.9 ps at SS against -83.8 ps after the tree. The worst twenty
endpoints are the handles' generation registers in classification,
reached from the core reset's synchronizer (``core_rst_sync_reg``)
through a chain of fourteen slew buffers in series, each driving about
sixteen loads and the next buffer. The reset enters each handle's
generation register as data (``generation <= rst_n ? ... : '0``), so the
net's 1,024 loads are timed as a data path. The handle scanner's paths
into the link word come next (-172.5 ps).

Detailed route
--------------

The detailed route ran on twelve threads with eight rounds (0779e8f). A
first start with twenty rounds was stopped in its second round, so that
the session could reach sign-off; its first round read 70,143
violations, as the second start's did.

===== ========== ==========
round violations time (min)
===== ========== ==========
0     70,143     28.2
1     28,605     31.0
2     28,868     22.5
3     10,839     14.2
4     7,778      8.2
5     6,362      6.5
6     5,611      6.7
7     5,035      5.9
===== ========== ==========

The third pass had 1,676 left after its round 8. Of the 5,035, 4,569 lie
in one pocket, x 305 to 335 um and y 190 to 240 um, the same column where
the seventh pass's placement packed the cells of classification's 256
handle gates to 86% of the rows. The nets named most often there are the
handles' ``allocation_clock`` and ``set_stored`` nets and the UMT's read
data. Most of the other 466 lie along y 160.5 um, the partitions' north
edge, where top-level wires meet the M5 VDD straps and the partition's
M6 blockage::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    188      0     92      0      8      0      6      0
    EOL                163      0    148      0    101      0     97      0     10      0      1
    Metal Spacing      108      0    178      0     95      0    190      0     28      0      1
    Short              680     50    342      5    292      7     62      1     35      3      3
    eolKeepOut         696      0    503      0    613      0    157      0     51      0      3

Extracted timing and the ECO
----------------------------

The ECO stage runs report-only on this pass (cc19207). On the filled
database's own extraction it reads::

    [INFO FLW-0100] extracted: setup -400.1 ps, hold -33.1 ps, 6313 slew or capacitance violations
    [WARNING FLW-0108] ECO skipped: 5173 setup and 320 hold endpoints and 6313 slew or capacitance violations left
    [INFO FLW-0060] eco: setup_wns_slow_ns -0.4001, setup_tns_slow_ns -436.5863, ...
        hold_wns_fast_ns -0.0331, hold_tns_fast_ns -2.2349

The worst endpoints are again the generation registers behind the reset's
buffer chain (-400.1 ps), whose wires now detour through the pocket.

The ECO with its repair (eco_skip 0, at d8dd8f5) was run on a copy of the
filled database in a worktree, on six threads. Its margins widened the
hold list to 3,647 endpoints, each given a buffer, and its repairs on the
extracted parasitics read::

    [INFO FLW-0105] 5173 setup and 3647 hold endpoints to mend
    [INFO RSZ-0038] Inserted 1296 buffers in 1568 nets.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       final  |       0 |    1663 |        0 |     61 |   150 |    +0.0% | -197.186 |   -62609.2 |   -57767.6 |   1984 | u_classify.gen_handle\[47\].generation\[2\]_reg/D

So the setup repair halved the worst slack on the router's own estimate
and left 1,984 endpoints, the reset's chain still first. Its detailed
route opened with 1,881 violations at 10% of its first round and was
then killed by the kernel for memory (24.9 GB resident), while sign-off's
timing and rule check ran beside it on the 48 GB machine. No database of
it was kept, and it was not run again in this session.

The picture (``runs/umb_route.png``) is of this route.


Sign-off
--------

``signoff run signoff/umb.toml -j 6 --record`` with every check but drc
(1 hour 58 minutes), and drc alone beside it (2 hours, 3 jobs)::

    PASS  bench, coverage, mutants, equiv, rtl, gatesim (24 of 24), crossings (5 of 5), placement,
          grid, power, parasitics, corners, macros (15 of 15), sdc, constrained, exceptions
    OPEN  slack        24 of 36 items passed: setup -0.400 ns at SS (5020 of 45926), output setup -0.175 ns,
                       hold -0.033 ns at FF (222)
    OPEN  routing      4 of 41 items passed
    OPEN  lvs          6 of 7 items passed: 197 shorts
    OPEN  electrical   1 of 13 items passed: 6307 pins over slew at SS, 6 over capacitance
    OPEN  clocks       13 of 16 items passed: port skew 53.6 ps at SS (9 of 4800), clock slew 142.8 ps at TT
    OPEN  ir           0 of 2 items passed: VDD 3.54%, VSS 3.20%
    OPEN  drc          3 of 17 items passed, most markers in the pocket (M4 bends and spacing at x 311 to 324 um)
    SIGNOFF PARTIAL umb (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical; not run: drc

Against the third pass: setup -690 to -400 ps, hold -144 to -33 ps, port
skew 112 to 54 ps, IR 5.49% to 3.54%. The drc and routing items were not
broken down further.

Next
----

Spread the pocket of classification's handle gates at placement, and
buffer the core reset's net to the generation registers as a tree rather
than a chain, then route again and run the ECO with its repair on its own.
