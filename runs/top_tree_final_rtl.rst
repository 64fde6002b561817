Top level: clock tree on the final RTL
======================================

The clock tree stage was run on the top placed against the partition's
final views (run ``top_place_frozen``), on eight threads, three times.

First tree: the tree builder's own balancing
--------------------------------------------

With the partitions on the tree as sinks and every clock gate whole, the
stage's own check read (commit e779ce7)::

    [INFO FLW-0132] clock at register pins (SS): 21139, 198.3 to 756.8 ps, mean 618.0 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 338.6 to 409.6 ps, mean 374.6 ps
    [INFO FLW-0130] hold before repair at FF, logic endpoints: 1799, worst -89.5 ps

and setup after the tree was -289 ps over 3,262 endpoints (TNS -336 ns),
the worst at the enable of ingress's entry gate. Setup repair, without its
last-gasp phase, ended at -151 ps over 3,118 endpoints. That run stopped at
its report, because its own script was edited while it ran, and wrote no
database.

Reading the tree showed two causes. The tree builder's latency balancer
pads every leaf tree to the latest mean arrival that it finds, which here
came from the partitions' pins plus their views' insertion delay (220 ps at
SS) and from classify's 256 allocation gates of eight flops each. The
ungated register tree, about 240 ps deep on its own, was given a chain of
17 BUFx12f delay buffers of 17 ps each ahead of it. And the widest gates
(512 to 694 flops) needed subtrees of 170 to 236 ps, so their clock pins
were balanced 300 to 400 ps into the cycle while the small gates' were at
600 ps. Their enables lost that difference.

Second tree: split gates, partitions on branches
------------------------------------------------

Two changes went into the stage (4c9e8c0):

- Clock gates over 64 flops are split. Their flops are halved by place
  until each group has 64 or fewer, and each group after the first gets a
  copy of the gate with the same clock, enable and test enable (71 gates,
  219 copies). The subtrees below gates then measured 80 to 96 ps.
- The partitions leave the tree builder's balancing. Each partition pin
  gets a BUFx12f beside it, fed from the ungated net within 120 um whose
  arrival brings the partition's flops to the registers' mean.

::

    [INFO FLW-0084] 71 clock gates over 64 flops split, 219 copies added
    [INFO FLW-0085] u_bank3 on net50545: branch 61.5 ps, pin at 427.1 ps for 369.4 ps
    [INFO FLW-0085] u_bank0 on delaynet_101_core_clk: branch 32.1 ps, pin at 381.9 ps for 369.4 ps
    [INFO FLW-0132] clock at register pins (SS): 21139, 244.8 to 692.2 ps, mean 596.9 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 360.3 to 427.1 ps, mean 385.2 ps
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1380, setup_tns_slow_ns -88.2348, hold_wns_slow_ns 0.0109,
      ... hold_wns_fast_ns 0.0094, cells 84454, utilization_pct 69.4, slvt_pct 2.7

The register figures include match_clk, whose tree is 205 to 253 ps. On
core_clk alone the stage's clock report reads 432 to 692 ps at SS, a skew
of 260 ps, against the specification's 600 and 100 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - first tree
     - second tree
   * - setup before repair
     - -289 ps, 3,262 endpoints
     - -387 ps, 3,207 endpoints
   * - setup after repair
     - -151 ps, 3,118 endpoints
     - -138 ps, 2,714 endpoints, TNS -88 ns
   * - core_clk register arrival
     - 198 to 757 ps
     - 432 to 692 ps
   * - hold buffers
     - not reached
     - 10,138

Of the 2,216 endpoints that miss with no margin (placement parasitics),
984 are in egress and 412 are DMA output ports, mostly from the read
scheduler, and 96 are gate enables. The worst, -156 ps, is the enable of
ingress's entry gates, which ``in_tvalid`` drives through the push
decision, 380 ps into the cycle. The plan's rule for clock-gate enables
was applied to egress, the CAM and stage L, but not to ingress's entry
gates. Moving ``in_tvalid`` off that enable is an RTL change, and was not
made in this run.

Third tree: the new floorplan
-----------------------------

With the UMT macros turned back to back (b314e25, see the record of the
top's global route on the final RTL) the top was placed again (-0.6 ps
with ideal clocks) and the same stage gave::

    [INFO FLW-0132] clock at register pins (SS): 21139, 249.1 to 698.0 ps, mean 608.2 ps
    [INFO FLW-0132] clock at partition pins (SS): 4, 369.0 to 459.3 ps, mean 400.6 ps
    [INFO RSZ-0032] Inserted 11605 hold buffers.
    [INFO FLW-0060] cts: setup_wns_slow_ns -0.1877, setup_tns_slow_ns -62.2962, hold_wns_slow_ns 0.0098,
      ... hold_wns_fast_ns 0.0096, cells 86712, utilization_pct 69.4, slvt_pct 2.8

so core_clk reads 417 to 698 ps (skew 281 ps), and setup ends at -188 ps
over 2,558 endpoints (TNS -62 ns), the worst now at a read scheduler slot
gate's enable, which the partitions' return valid and tag drive.

What the balancer adds
----------------------

Two options were tried on the third tree's placement, each in a session
that stops after the tree: ``-delay_buffer_derate 0`` and
``-balance_levels``. Neither changed the tree (the same 186 delay buffers
and the same arrivals). Removing the 186 delay buffers from the built
tree in a scratch session shows what the balancer does (arrival at SS,
placement parasitics)::

    before register/core_clk: 20562, 548.4 to 698.0 ps, mean 618.0, 2nd pct 564.1, 98th pct 668.4
    before partition: 4, 369.0 to 459.3 ps, mean 400.6
    after register/core_clk: 20562, 339.4 to 665.0 ps, mean 485.6, 2nd pct 349.0, 98th pct 655.5
    after partition: 4, 336.0 to 382.5 ps, mean 358.4

So the balancer narrows the registers from 326 to 150 ps at the cost of
132 ps on the mean, and the tree's own longest branches already reach
665 ps, over the 600 ps limit, before any padding. With the partitions'
220 ps inside, their flops land at 589 to 679 ps, within the registers'
range. Meeting 600 ps needs a faster path to the strip's far registers,
which is the trunk that the plan describes.

Not done: the latency balancer still pads to the slowest leaf, and no own
trunk was built, so insertion and skew stay over the limits. The split
copies keep the original gate's enable net, which now has up to eleven
loads.
