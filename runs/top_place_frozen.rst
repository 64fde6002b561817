Top level: placement of the frozen RTL
======================================

The top had not been placed on the RTL of the freeze (8f3ae82), whose
changes for the clock tree's gate enables moved the DMA ports behind
egress's head select. A first attempt sat in global placement for over 40
minutes with an empty log and was stopped. These runs were made on four
and six threads against the partition's views of the old grid (the copies
in ``build/bank_views_eco``), so they judge the top's own logic and
floorplan, not its final figures.

Why global placement stalled
----------------------------

Stack samples of the stalled stage, taken with gdb at 5, 8 and 19
minutes, were all inside ``repair_design`` on the rough placement, in the
timer's root slew seeding and in Steiner trees of one huge net. The scan
enable port drives 21,496 pins (every scan flop, every clock gate's test
enable and the partitions), and each net that repair mends makes the timer
walk that load list again. Buffering the ports first only moved the net
behind a buffer, and repair then rebuilt its Steiner tree at every buffer
it added. The fix is in the scan stitching: the flops of each chain now
take the enable through one ``BUFx4`` for every 64 flops in chain order,
placed at their centre (``scan_enable_group``)::

    [INFO FLW-0077] scan enable reaches the chains through 345 buffers
    [INFO RSZ-0038] Inserted 8880 buffers in 3170 nets.

The repair then took under five minutes, and the whole stage 17 minutes on
four threads.

Density
-------

At a target density of 0.60 the strip's logic clumped around the table
macros, and global route of the clock tree's database did not converge
(global route record). Two densities were tried on the frozen RTL:

=========================== ============== ============== ==============
figure (SS, ideal clocks)   0.45 at        0.55 at        old RTL, 0.60
                            3ab6d17        c7615a1        (fences record)
=========================== ============== ============== ==============
routing congestion, top     1.04           1.06           1.2
0.5% of tiles, last pass
setup WNS, global place     -1.199 ns      -0.529 ns      -0.161 ns
setup WNS, placed           -0.176 ns      -0.013 ns      +0.000 ns
setup TNS, placed           -137.2 ns      -0.098 ns      0
violating endpoints         2,270          8              0
hold WNS at FF, placed      +0.009 ns      +0.010 ns      +0.010 ns
placed cells                69,142         69,445         85,458
=========================== ============== ============== ==============

At 0.45 the cells filled the strip evenly and every path between a
partition and the read scheduler, and every wide select, grew by 100 to
170 ps of wire. Three of the worst were in the RTL itself and were changed
after the freeze, each with its reason in the commit:

- The spill engine's ring space flags went through three 26-bit adders
  from ``stored_index`` and ``ring_tag`` (-175 ps, all cells, no long
  wire). The flags now leave out a reservation granted in the same cycle,
  for which they are low anyway, and the tagged beat selects between sums
  formed without it (8b0d379, proven equivalent by Yosys).
- The DMA ports came from egress's one-hot read pointer through about 700
  select loads (-120 ps against the ports' 500 ps output delay). The
  pointer is now kept in twelve copies (c6ae950).
- Classify's lookup register had its gate enabled by the issue decision
  (-154 ps in the unplaced estimate). Its gate now follows the ingress
  offer and a select holds L (f4b1c7c).

At 0.55 eight endpoints miss, all the return data of ``u_bank3``, at the
east end of the strip, into the read scheduler's slot registers::

    -12.7 u_bank3 u_read_sched.gen_slot[3].data[221]_reg

The placed WNS of -12.7 ps is within the 48 ps that the placement target
allows. Routing congestion barely moved between 0.45 and 0.55, so the
remaining cause of the earlier global route failure is sought in the clock
tree's nets (now without the double-spacing rule) rather than in density.

.. image:: umb_place.png

Not checked here: the clock tree and routing of these placements, and the
top against the partition's views of its final grid.

The floorplan and scan target check passes on the placement against the
partition's final views (``make check-targets-umb``, c131cba)::

    ok    outline: die 761.6 x 253.8 um, 3.001:1 (3:1 within 1%)
    ok    channels: channels 11.98 11.98 11.98 um
    ok    slvt_share: 977 of 69099 cells SLVT, 1.4% (at most 28%)
    ok    scan_chains: chains per clock core_clk 16 match_clk 1, longest 1286 flops
    8 passed, 0 failed
