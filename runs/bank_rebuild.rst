Bank: whole build with M2 rails, and its sign-off
=================================================

The partition was built again from synthesis with the grid of M2 rails
over its M1 rails (grid record), on eight threads, from commit 3ab6d17.
That commit also changed the tree step's macro branch to read rising
arrivals rather than the latest edge. Synthesis, placement and the tree
took 9 minutes, global route 4, detailed route 39 (6,961 violations after
the first pass, then 1,053, 618, 15 and none), and the filled database was
ready at 19:58.

The ECO stage needed three tries
--------------------------------

The ECO stage buffers the endpoints within its hold margin (3 ps), and
then routes every signal net again from its guides. It allowed 7 ps of
drift from that reroute, the most seen before. Each try took about 45
minutes, and each failed try wrote no database:

======= =================================== ============= ========== ===========
try     rule for hold buffers               buffers       setup SS   hold FF
======= =================================== ============= ========== ===========
first   within 3 + 7 ps                     151           +10.6 ps   -2.0 ps
second  within 3 + 12 ps (f8913ae)          1,640         +10.6 ps   -0.1 ps
third   and macro pins within 3 + 30 ps     2,314         +10.6 ps   +8.7 ps
        (c131cba)
======= =================================== ============= ========== ===========

The misses were SRAM data pins each time. The second try's worst pin had
350 ps of setup slack and had read over 15 ps of hold before the reroute::

    -0.1 u_wq.entry_data[118]_reg gen_group[1].gen_slice[0].u_sram.u_macro
       146.4  146.4   clock network delay (propagated)   (at the SRAM)
       112.7  112.7   clock network delay (propagated)   (at the flop)

The reroute takes the macros' clock branch too, so the SRAMs' clock and
with it every SRAM pin's hold moves by more than the flops' do. The third
try buffered every macro pin within 33 ps; the ECO check then read::

    [INFO FLW-0109] 12_eco_check.odb: setup 10.6 ps, hold 8.7 ps, 0 slew or capacitance violations

The two later ECO changes were cherry-picked onto the build's own
worktree, so its scripts are those of 3ab6d17 with f8913ae and c131cba.
Main's later flow changes leave the partition alone: the scan enable
groups of c7615a1 apply only where a level sets a group size, which the
partition does not.

Sign-off
--------

A whole ``signoff run signoff/umb_bank.toml -j 6 --record`` on the third
try's views, from a clean clone of main at c131cba, took 33 minutes. Every
check passed on the design: timing in both modes at SS, TT and FF, clocks,
routing, LVS, equivalence, gate simulation, power, static drop and DRC. It
failed only the three open items kept for the old grid (drop, V1.S.3 and
the record), each because nothing failed under its row any more::

    PASS  slack        36 of 36 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row umb_bank:ir:drop/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/V1.S.3: nothing fails under the pending row umb_bank:drc:rule/V1.S.3: remove the row
    FAIL  record       0 of 1 items passed
            note: 20 figures were written to runs/signoff.csv, not compared

The rows are gone and the recorded figures are committed
(``runs/signoff.csv``). A second whole run on the same build, from a clean
clone of main at 310b949 with ten jobs, took 26 minutes and signed the
partition off, its figures within 2% of the record::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS umb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================== =============== ===================
figure                          first sign-off  this build
                                (177400a)
=============================== =============== ===================
setup slack, SS                 +13.0 ps        +10.2 ps
hold slack, FF                  +8.9 ps         +8.7 ps
static drop, VDD / VSS          1.16% / 1.32%   0.42% / 0.45%
DRC markers (61 of 304 windows) 37 (V1.S.3)     0
placed cells                    21,586          24,345
utilization                     54.8%           55.5%
clock latency, skew at SS       n/a             220 ps, 34 ps
power, workload at TT           n/a             49.6 mW (47.6 in SRAMs)
=============================== =============== ===================

The 2,314 hold buffers raised the cell count to 24,345 and the
utilization to 55.5%, against the plan's 22,000 and 52%. One mutant of the
partition's own RTL survives, a clock gate's test enable held at 0, which
the functional bench cannot see (scan shift would).

Not checked here: the top against these views beyond placement.

Rebuild from a clean checkout
-----------------------------

A fresh clone of main at 4c9e8c0 ran ``make gds-umb_bank
abstract-umb_bank NUM_THREADS=8`` from an empty build folder in 99
minutes. Every output but the GDS is byte for byte the signed-off build's
(first ten digits of each file's MD5)::

    1_synth.v          127d79332f   127d79332f
    7_place.def        adf626b37a   adf626b37a
    final.def          14d9ec725f   14d9ec725f
    final.v            18f18a49b7   18f18a49b7
    umb_bank.lef       c9ec2a629e   c9ec2a629e
    umb_bank_slow.lib  c8d561af07   c8d561af07
    umb_bank_fast.lib  a522875c78   a522875c78

The two GDS files have the same size and differ in 600 bytes, all at the
offsets of the library's and structures' time stamps (read with cmp, not
with a layout comparison). The ECO stage ended with the same figures
(its check on its own extraction: setup +10.6 ps, hold +8.7 ps).

A whole ``signoff run signoff/umb_bank.toml -j 4`` in that clone, on its
own build, took 43 minutes and signed the partition off with the same
figures::

    PASS  record       22 of 22 items passed, 0 s
    figures: ... setup_slack_ns=0.010202 hold_slack_ns=0.008656 ... power_mw=49.596
    SIGNOFF PASS umb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off on the final RTL
-------------------------

The partition's bench runs on the top's RTL, so its sign-off names the top's
sources too, and the top's check of its levels wants a partition run on the
same RTL. The two enable changes (61fe34d, 89ef6b2) came after 4c9e8c0, so
the clean rebuild's database, GDS and views were signed off again, unchanged,
by a whole ``signoff run signoff/umb_bank.toml -j 4`` in a fresh clone of
main at 8a4622d (55 minutes)::

    PASS  bench        15 of 15 items passed, 2004 s
    PASS  gatesim      24 of 24 items passed, 3032 s
    figures: ... setup_slack_ns=0.010202 hold_slack_ns=0.008656 ... power_mw=49.596
    SIGNOFF PASS umb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
