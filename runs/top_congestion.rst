Top level: congestion below the table macros
=============================================

The top's first routed pass (``runs/top_first_pass.rst``) left 1,175
global route overflows after its clock tree, and the detailed router left
21,433 violations in the same two spots: west of and below the UMT pair
(x 250 to 350 um) and over the link-table pair (x 400 to 450 um). Before
routing that placement again we looked for the cause on placed databases,
with a new probe (``make probe-umb``, ``flow/scripts/route_probe.tcl``)
that runs the global route stage's router, layer adjustments and ten extra
rounds on ``7_place.odb`` without the clock tree, and sums the overflow by
25 um column of the strip. Each variant was placed from synthesis in a
worktree of its own on four threads, at aeaff12 or 93d6412 plus the
setting named.

Cause
-----

The macros stand on the strip's north edge and take 42 of its 91 um.
Over a macro only M6 runs east and west, so the strip's buses (the write
bus, the return bus, the north ports' fan-out) pass each pair in the 49 um
of rows below it. Global placement filled those rows with the central
logic at 50 to 66% density, and the overflowing cells of the first pass
list ``rt_data`` bits and buffered nets of that traffic. Moving or
spreading the cells did not help while the rows below the macros stayed
full. Keeping them empty did.

=============================================== ========= ================== ===========
variant (placed, no clock tree)                 overflow  by column (um)     place WNS
=============================================== ========= ================== ===========
first pass placement (b314e25's floorplan)      265       x325 79, x400 119  -10.3 ps
link pair back to back, pins facing out         592       x400 491           -4.0 ps
link pair back to back, cells padded one site   401       x325 165, x400 107 -70.0 ps
link pair back to back, density 0.48            591       x325 331, x350 104 -30.7 ps
first pass floorplan, cells padded one site     327       x400 238           -10.1 ps
first pass floorplan, soft blockages below      15        x400 11            -124.6 ps
both pairs
=============================================== ========= ================== ===========

The same variants with the clock tree were not routed. On the first pass
the tree and its hold buffers took the overflow from 265 to 1,175.

- Turning the link pair back to back, as the UMT pair stands, moved both
  macros' logic into the centre gap, where the north ports' logic and the
  UMT's east pins already are, and the overflow there quadrupled.
- Padding and a lower density spread the central logic further under the
  macros, and the UMT column got worse.
- A fifth variant, global placement with ``-routability_use_grt``, stopped
  with a floating-point exception inside ``dpl::Opendp::pointOffMacro``
  during the timing-driven pass's repair (Signal 8, GPL iteration 1,669).
  The option is left in the flow (``place_routability_use_grt``, off).

Fix
---

The floorplan (99e06cf) puts a soft placement blockage from the
partitions' top edge to the bottom of each macro pair, across the pair's
width::

    [INFO FLW-0142] soft blockage below fakeram_256x64: x 322.1 to 355.5, y 160.4 to 209.6 um
    [INFO FLW-0142] soft blockage below fakeram7_256x32: x 406.1 to 432.8, y 160.4 to 209.6 um

Global placement keeps cells out of them, and detailed placement may still
legalize a cell there. The probe then read 15 overflows, against 265, and
the total wirelength fell from 2,489 to 2,366 mm::

    M2             2257863        805075           35.66%             1 /  0 /  7
    M4             2655542       1010619           38.06%             1 /  0 /  7
    M6             2016773        753763           37.37%             1 /  0 /  1
    Total         14399071       3757877           26.10%             3 /  0 / 15

The cost is in timing. Placement ends at -124.6 ps (20 endpoints, TNS
-41 ns) against -10.3 ps, with the worst paths from ``u_classify.l_first``
to ``bank_ready`` and classify's credits, which now run around the
blockage below the UMT pair. The tree stage's repair is the next step.
The picture is ``runs/umb_place.png``.

Not done here: a blockage of part of that height, which might keep the
overflow down with less detour, and any variant's clock tree.
