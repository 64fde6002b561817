Top level: global route on the final RTL
========================================

The old RTL's global route did not converge (record of the top's global
route). To see where the placed top stands before spending a clock tree
on it, the placed database of the final RTL (run ``top_place_frozen``) was
routed in a session of its own with ``global_route -allow_congestion
-congestion_iterations 5`` and the congestion report read into 50 um bins.

=================================== ========= ========================
trial                               overflow  where
=================================== ========= ========================
flat adjustment 0.25 (e779ce7)      47,847    x 250 to 450 um, upper strip
per-layer adjustments (72096e0)     9,857     x 310 to 330 um, y 190 to 254
UMT pair back to back (b314e25)     1,161     at most 4 a cell
=================================== ========= ========================

With the flat 0.25 the horizontal layers carried the overflow (M2 14,427,
M4 23,307, M6 7,587) while M7 was 9% used. M2 keeps 0.30 for pin access
and the layers above give up their reserve::

    set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.05 M5 0.10 M6 0.0 M7 0.0}

What was left then sat over the west UMT macro (312 to 329 um). Both UMT
macros had their pins in a 10 um channel between them, so every net from
the logic west of the pair crossed the west macro, and over a macro M6 is
the only free horizontal layer. Turned back to back with their pins facing
out, the pair leaves each macro's nets on its own side. The placement
with ideal clocks improved too, from -11.0 to -0.6 ps (place stage at
b314e25).

The placed top of b314e25 is in ``runs/umb_place.png``. The third trial's
final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2258022        761889           33.74%             4 /  0 / 314
    M4             2655542       1008691           37.98%             3 /  0 / 556
    M6             2016773        778897           38.62%             3 /  0 / 272
    Total         14399230       3867503           26.86%            12 /  4 / 1161

With the clock tree
-------------------

The clock tree stage on that placement (run ``top_tree_final_rtl``) added
11,605 hold buffers and 3,916 clock nets. The same trial on its database,
with three extra rounds, read 5,312 overflows (M2 1,726, M4 2,459, M6
1,079, at most 6 a cell). They sit in two places: west of the UMT pair
(x 250 to 300 um, y 180 to 210 um, below the macros' south edge at 209.6
um) and over the link-table pair (x 400 to 450 um). The return data bus
(``rt_data``) is named in most of the overflowing cells, then classify
and its gated clock nets. Below the top macros the strip keeps 43 of its
85 um for every net that runs east, and the 512-bit return bus from the
western partitions to the read scheduler passes there.

An early sign-off run on that database passed its five checks (lock,
placement, exceptions, constrained and sdc: 92,510 timed endpoints, 8
exceptions, 1,368 excepted endpoints).

The global route stage itself (``make global_route-umb``, eight threads)
was started on that database at 03:06 and was stopped at 05:15 in its
extra rounds, in round 32 of 50, at about four minutes a round. It prints
no overflow figure before its last round, so none was read, and detailed
routing was not started.
