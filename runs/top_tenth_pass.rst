Top level: tenth pass, the handle array spread by a blockage or left
====================================================================

The tenth pass lays the top out on the RTL with the eighth mend (e795c45),
with the wide nets buffered as trees before placement and no padding
(``runs/top_ninth_pass.rst``). Two placements were built side by side by
make on eight threads each, in worktrees, to global route: one with a
partial blockage over the handle array's box (x 265 to 345 um, y 185 to
245 um, 60% left to global placement, the flow of c9d4c0a) and one
without it. A third, which also kept egress's output entries and read
pointer copies (1,438 instances) in a box along the east edge by a
placement region, diverged in global placement and was dropped::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). ...

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - eighth pass (8ffdfaa)
     - tenth, trees alone
     - tenth, trees and blockage
   * - setup at SS after placement
     - -68.9 ps, TNS -24.9 ns
     - -136.2 ps, TNS -63.4 ns
     - -102.7 ps, TNS -96.3 ns
   * - densest 10 um bin in the array's box, signal pins
     - about 1,500 (routed database)
     - 1,462
     - under 1,240
   * - setup at SS after the tree
     - -83.8 ps, TNS -6.4 ns
     - -83.9 ps, TNS -27.6 ns
     - -126.3 ps, TNS -101.0 ns
   * - hold buffers of the tree stage
     - 2,244
     - 2,255
     - 2,287
   * - global route overflows
     - 9
     - 8
     - 45
   * - wire after global route
     - 2.15 m
     - 2.35 m
     - 2.52 m
   * - setup at SS after global route
     - -179.9 ps, TNS -123.3 ns
     - -343.4 ps, TNS -167.5 ns
     - -425.9 ps, TNS -383.9 ns
   * - hold at FF after global route
     - -15.0 ps
     - -33.3 ps
     - -72.7 ps

The blockage does what it was set for, since the array's densest bins
fall by 15% or more, and the box holds none of the strip's eight densest bins. It
costs 7% more wire, 45 overflows and much worse timing at global route,
so the flow keeps it unset (``place_partial_blockages {}``) until a
detailed route can show what the lower pin density is worth in the
pocket. Neither placement was detailed-routed in this session.

With the trees alone, global route overflows no more than on the eighth
pass, but its wire is 9% longer and its setup worse. The worst paths no
longer run through the reset's chain. They run from
``announce_umt_handle`` back into itself through the UMT announce logic,
where buffers of the pre-placement trees (``gain10564``, BUFx2) drive 24
to 35 fF of routed wire at slews of 157 to 272 ps::

    5   23.6  157.3   67.8  523.1 ^ gain10564/Y (BUFx2_ASAP7_75t_L)
    6   35.2  213.8  141.7  664.8 v _53599_/Y (INVx2_ASAP7_75t_L)
    ...
    1   21.1  272.4  144.6 1551.7 ^ _73177_/Y (AND3x1_ASAP7_75t_L)
                           -343.4   slack (VIOLATED)

The trees are built before any wire is known, and the repair after
placement does not see the global route's detours, and global route has
no repair (``route_repair 0``). The DMA outputs from egress's read pointer
copies stay the worst endpoints after placement on both placements (-136
and -103 ps).

Repair on routed wires
----------------------

Global route with its repair (``route_repair 1``) was run again on the
trees-alone tree database, in a copy, on eight threads (74 minutes, of
which global route 10). Electrical repair added 911 buffers on 568 nets,
setup repair took its own estimate from -390.2 to -112.9 ps (2,589
endpoints left, RSZ-0062), and hold repair added 126 buffers::

    [INFO RSZ-0038] Inserted 911 buffers in 568 nets.
        final |      12 |    1751 |      214 |      9 |   219 |    +0.0% | -112.910 |   -60957.2 |   -88544.2 |   2589 | dma_tuser[41]
    [INFO RSZ-0032] Inserted 126 hold buffers.
    [INFO FLW-0060] global_route: setup_wns_slow_ns -0.1258, setup_tns_slow_ns -87.9043, ...
        hold_wns_fast_ns 0.0100, hold_tns_fast_ns 0.0000, cells 84212, cell_area_um2 16753.9

The worst paths are again ``announce_umt_handle`` (-125.8 ps) and the DMA
outputs (-113.8 ps). This is the best database of the top at global route
so far (the eighth pass read -179.9 ps there, before its chain got worse
once routed), but it is not detail-routed, and the flow of record still
sets ``route_repair 0``.

Next
----

Route the trees-alone placement with the repair at global route, then the
ECO with its repair alone on the machine. Before that, the DMA outputs
need their muxes nearer the east edge (a region for egress's output stage
diverged here, so a smaller box or a looser density is the next try), and
the UMT announce logic's paths need reading.
