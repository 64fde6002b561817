Top level: eleventh pass, the expiry mends laid out with repair at global route
==============================================================================

The eleventh pass lays the top out on the RTL with both changes to the
lost-tail expiry, the expiry mark (e795c45) and the second recent flag
(52016f0), by make from synthesis at 553c821. Placement is the tenth
pass's trees alone (wide nets buffered as trees before placement, no
padding, no blockage), and global route now repairs on its own parasitics
(``route_repair 1``), which the tenth pass had tried only on a copy.
Synthesis to global route ran on eight threads, the detailed route and
the stages after it on fourteen, with nothing else on the machine. The
partition's views came from copies of its signed-off build
(``VIEWS_umb_bank``), because global_place.tcl changed after the
partition was built. The partition's own commands in that script are
unchanged, but make would place it again.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - tenth pass, trees alone (e795c45)
     - eleventh pass (553c821)
   * - synthesized cells
     - 58,158
     - 58,083
   * - setup at SS after placement
     - -136.2 ps, TNS -63.4 ns
     - -128.0 ps, TNS -94.4 ns
   * - setup at SS after the tree
     - -83.9 ps, TNS -27.6 ns
     - -97.1 ps, TNS -34.4 ns
   * - hold buffers of the tree stage
     - 2,255
     - 1,999
   * - first global route, overflows
     - 8
     - 587 (M2 169, M4 259, M6 135)
   * - wire after the first global route
     - 2.35 m
     - 2.41 m
   * - repair at global route
     - on a copy: 911 slew buffers, setup -390 to -113 ps, 126 hold
       buffers
     - 862 slew buffers, setup -206 to -107 ps (RSZ-0062), 584 hold
       buffers
   * - setup at SS after global route
     - -125.8 ps, TNS -87.9 ns (copy)
     - -128.5 ps, TNS -89.0 ns
   * - hold at FF after global route
     - +10.0 ps (copy)
     - -4.4 ps, TNS -0.006 ns
   * - time of the global route stage
     - 74 minutes (copy)
     - 112 minutes

Global route
------------

The first global route overflowed on 587 edges, against 8 on the tenth
pass's placement of the same flow, and the router dropped the
non-default rule of two clock trunks to relieve it::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_root_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_2_1_net
    Total         14156106       3712101           26.22%            10 /  0 / 587

The only change to the logic is the second recent flag (16 flops in
classify), so the placement itself moved, and nothing was run to find
which region changed. The repair's own incremental routes write no
congestion report, so the overflow that the detailed router received was
not read. The worst paths after the repair are those of the tenth pass::

    -128.5  announce_umt_handle[7]_reg -> announce_umt_handle[5]_reg
    -113.4  u_egress.slot_read[2][0]_reg -> dma_tdata[5]
    -101.4  spilled_issued[0]_reg -> u_cfg.spilled_count[31]_reg
    -101.0  fwd_user[0]_reg -> u_classify.entry_tail[8][7]_reg

Detailed route
--------------

The detailed route started from the repaired global route on fourteen
threads and was stopped in its third round, after 73 minutes::

    [INFO DRT-0199]   Number of violations = 138158.     round 0, 29 min 49 s, 27.5 GB
    [INFO DRT-0199]   Number of violations = 98242.      round 1, 33 min 31 s, 29.0 GB

The eighth pass's route, from a global route with 9 overflows, ended its
eight rounds with 5,035 violations, and the third pass's first round had
left 75,047. At about half an hour a round, the eight rounds would have
ended too late to leave time for the GDS and sign-off, and a
route that keeps most of 98,000 violations after two rounds would not
have been worth signing off. It was stopped so that the machine could
judge a placement for the pocket at global route instead (below). No
database of the route was written.

The pocket at global route
--------------------------

The route probe (global route of the placed database, no tree, six
threads) reads the eleventh placement at 282 overflows and 2.29 m of
wire, against 2 on the eighth pass's placement. Every overflowed bin lies
in the column at x 300 to 350 um, over the strip's whole height, and the
overflow is on the horizontal layers (M2 82, M4 144, M6 50). That column
holds the handle state arrays (``handle_epoch`` at x 286 to 342 um and
``handle_state`` at x 279 to 336 um for the middle 80% of each), the east
end of classification, and the west end of the completion FIFO (x 316 to
399 um). A census of the placed cells in x 300 to 340 um and y 160 to
260 um found 8,408, of them 601 ``handle_epoch`` and 261
``handle_state`` flops, 812 in classify and 618 in the completion FIFO.
The east-west traffic between classification and egress (x 302 to 647
um) has to cross the column through the array's pin-dense cells.

A placement with a partial blockage over that box (x 270 to 350 um, y 160
to 255 um, 60%, from c9d4c0a's option in a worktree) was made to see
whether spreading the array clears the column. It made it worse::

    eleventh placement:        282 overflows, 2.29 m, worst bin 68 at x 300 y 225
    with the blockage:       1,181 overflows, 2.40 m, worst bins 120 to 134 at x 325 y 165 to 225

The blockage pushed the cells to its east edge and built the wall again
at x 325 to 375 um, and setup after placement went from -128.0 to
-158.9 ps. It is not adopted. The pictures are
``runs/umb_place_eleventh.png`` and ``runs/umb_place_eleventh_blockage.png``.

Next
----

The column needs fewer pins, or fewer wires through it, rather than the
same cells spread. Two causes are worth a placement each, judged by the
probe: the completion FIFO's storage could sit east of the array, nearer
the completion ports at the north centre, and the handle arrays could be
laid out against the north edge so that the east-west traffic passes
south of them. The tenth pass's region for egress diverged, so a region
needs a looser density than that one. Only once the probe reads a few
overflows is the top worth another detailed route (eight rounds, about
two to four hours alone on the machine) and sign-off (about two hours).
