Top level: ninth pass, wide nets as trees and a spread handle array
=====================================================================

The eighth pass left two faults that placement decides
(``runs/top_eighth_pass.rst``). Its worst setup path ran from the core
reset's synchronizer through fourteen slew buffers in series into the
handles' generation registers (-400 ps after extraction), and 4,569 of its
5,035 route violations lay in one pocket at x 305 to 335 um, y 190 to 240
um, where classification's handle array sits. The ninth pass tries a fix
for each. Everything below was built by make on eight threads, from the
eighth pass's RTL (8ffdfaa), except where a run names another commit.

The chains
----------

The first repair of global placement ran on the rough placement (initial
placement only). Its Steiner trees there strung each of the handles'
broadcast nets (the next generation, which carries the core reset, and the
epoch, 256 loads each) as a chain of slew buffers, and the placement kept
them. On the eighth pass's databases the buffers in front of the 1,024
generation registers counted up to 18 after global placement and after
every later stage.

We tried ``repair_design -pre_placement`` on the scan database, after the
rough placement and the port buffers. It builds each wide net as a tree
from the cells' drive alone, and gave the same registers trees of two to
four buffers (408, 496 and 120 registers), in about a minute. The
``-buffer_gain`` option gives the same result and is reported as
deprecated. The top now takes this repair (``place_first_repair
pre_placement``, 4cac805); the partition keeps the repair on the rough
placement.

The pocket
----------

On the eighth pass's routed database the pocket held about 1,400 to 1,500
signal pins in each 10 x 10 um bin and no named register: it is the
handle array's gates (OR3, AND3, OA33 and OA22 for the decoders and the
scanners' muxes, 282 state flops and 97 allocation gates nearby). Only 135
of the pocket's violations touch an allocation clock; the rest are signal
nets on M2 to M4.

The ninth pass padded every cell by two sites on each side in global
placement (``place_padding_sites 2``, 4cac805), which costs a small gate
as much again and a flop a sixth. A second placement with the padding
alone, without the trees, was built beside it in a worktree to tell the
two changes apart.

.. list-table::
   :header-rows: 1

   * - stage
     - eighth pass (8ffdfaa)
     - padding alone
     - ninth pass, trees and padding
   * - setup at SS after placement
     - -68.9 ps, TNS -24.9 ns
     - -191.1 ps, TNS -204.2 ns
     - -214.3 ps, TNS -92.9 ns
   * - buffers before a generation register
     - up to 18
     - up to 16
     - 2 to 4
   * - setup at SS after the tree
     - -83.8 ps, TNS -6.4 ns
     -
     - -203.8 ps, TNS -71.3 ns
   * - global route
     - 9 overflows, 2.15 m, -179.9 ps
     -
     - 514 overflows, 2.55 m, -431.8 ps

So the trees are worth keeping (TNS -92.9 ns against -204.2 ns with the
padding alone), and the padding costs the whole strip. The densest bin
after placement fell to 1,020 signal pins, but the strip's wire grew by
18%, and global route read::

    M2             2013461        763543           37.92%             3 /  0 / 166
    M4             2655817       1173145           44.17%             2 /  0 / 238
    M6             2016773        819135           40.62%             3 /  0 / 102
    Total         14155264       4020783           28.40%            11 /  0 / 514
    [INFO GRT-0018] Total wirelength: 2548052 um
    [INFO FLW-0060] global_route: setup_wns_slow_ns -0.4318, setup_tns_slow_ns -509.8865, ...
        hold_wns_fast_ns -0.0764, hold_tns_fast_ns -26.8823, cells 83310

The worst paths are now the handle scanner's, from
``u_classify.prefetch_handle`` through the 256-way read of the handles'
generations into ``link_word_inverted`` and ``entry_generation``, whose
wires cross the spread array. The DMA outputs from egress's read pointer
copies follow (-203.8 ps after the tree): their muxes sit at x 587 to 739
um, up to 170 um from the ports on the east edge. With 514 overflows and
-432 ps the pass was not routed.

Padding only the array
----------------------

The global placer reads only its own padding options, which pad every
cell. On the scan database, ``set_placement_padding`` of 8 sites, for every
cell or for ``u_classify.gen_handle*`` alone, left its movable area at
12,313.9 um2, as without it. A placement blockage over a 50 x 60 um box
raised its fixed area by 1,804.5 um2 (60% of the box) with a maximum
density of 40%, and by 3,007.5 um2 as a soft blockage. So the top now sets
a partial blockage over the array's box, x 265 to 345 um and y 185 to 245
um, with a maximum density of 60% (``place_partial_blockages``, c9d4c0a),
for global placement only, and drops the padding. Legalization would take
a partial blockage for a hard one, so ``global_place.tcl`` removes it
before.

The ECO on the eighth route
---------------------------

The ECO with its repair (``eco_skip 0``) ran again on a copy of the eighth
pass's filled database, on eight threads, beside the ninth pass's
placement.
Its repair gave what it gave before (3,647 hold endpoints, 1,296 slew
buffers, setup -197 ps on its own estimate, 6,165 new or resized cells and
11,937 nets with changed pins). Its detailed route then ran like a whole
route of the top::

    Completing 70% with 62831 violations.
    elapsed time = 00:21:40, memory = 35685.14 (MB).

It was stopped there, at 37.3 GB of peak memory and 53 minutes, to make
room for the two placements above. So a repair of this size on the routed
top costs a detailed route of its own, and must run alone.

Next
----

The partial blockage, with and without, is placed and routed globally on
the RTL with the expiry fix (e795c45); see the tenth pass's record.
