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

Not done in this pass
---------------------

Global route of the tree was started by make after the tree.
Its routing left 9 overflows, at most one track short in a cell, against
175 on the seventh pass's netlist of record and 67 on the three-stage
merge::

    [INFO GRT-0096] Final congestion report:
    M2             2015583        724910           35.97%             1 /  0 /  1
    M4             2655817       1036725           39.04%             1 /  0 /  8
    Total         14157386       3369296           23.80%             2 /  0 /  9
    [INFO GRT-0018] Total wirelength: 2151523 um

The stage's repair on global route parasitics, which took an hour on the
seventh pass, had not ended at landing, so its timing is not known and
no database of the stage is kept. Detailed route, the ECO stage, GDS
and sign-off were not run on the eighth pass, so the top's routed figures
are still the third pass's, and the DRC and IR effect of the M2 rails is
not measured. The DMA outputs, now the worst paths at placement and after
the tree, are the next timing question.
