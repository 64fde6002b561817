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

Not done in this pass
---------------------

The session ended its layout at the tree (below). Global route, detailed
route, the ECO stage, GDS and sign-off were not run on the eighth pass, so
the top's routed figures are still the third pass's, and the DRC and IR
effect of the M2 rails is not measured.
