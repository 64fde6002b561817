make signoff from an empty build folder
=======================================

``make signoff`` rebuilds every level to the files that its sign-off
configuration reads and runs ``signoff run`` on each, partition first,
then the project's own checks. ``make signoff-NAME`` does the same for
one level. This record gives what these targets did from an empty build
folder on a new machine (15 cores, 48 GB), with the Makefile of d35eb1e
and the flow files of fb02ce7, which are those of e8bcdc4 for the
partition and for the top's stage scripts and settings.

Partition and revision B by make signoff
----------------------------------------

The partition was built by make on eight threads, 03:47 to 04:49 (62
minutes to its GDS and abstract), with the top's synthesis beside it.
The top's build (below) ran beside everything after that. Then::

    make signoff SIGNOFF_JOBS=4 \
      SIGNOFF_CONFIGS="signoff/umb_bank.toml signoff/umb_bank_eco.toml" \
      SIGNOFF_CHECKS="check-targets-umb_bank scan-flush-umb_bank scan-flush-umb_bank_eco"

ran in 71 minutes 33 seconds (peak 14.5 GB) and exited 2. Its summary::

    umb_bank: SIGNOFF PASS umb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    umb_bank_eco: SIGNOFF FAIL umb_bank_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    check-targets-umb_bank: passed
      9 passed, 0 failed
    scan-flush-umb_bank: passed
    scan-flush-umb_bank_eco: passed
    make signoff: failed: umb_bank_eco

The partition's figures are those of ``bank_rebuild_empty``: setup +10.2
ps at SS, hold +8.7 ps at FF, 49.7 mW, 24,344 timed endpoints, 217,150 um
of wire. Revision B's ECO by make took the frozen database to setup
+10.4 ps and hold +8.7 ps in its own check, with the detailed route
stopped once on DRT-1231 at ``u_wq.entry_data[1693]_reg/SE`` and routed
again, as in ``sixth_pass_bank_eco``.

Revision B failed only sign-off's record check, on its bench figures::

    fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_line_rate_wrap_ready_low_cycles, bench_line_rate_wrap_stall_cycles
    fail bench_cycles: 20794, recorded as 25525 (within 510)
    fail bench_small_msg_full_rate_stall_cycles: 58, recorded as 60 (within 1.2)
    fail bench_workload_end_ns: 18404, recorded as 23007 (within 460)
    fail bench_workload_start_ns: 254, recorded as 260 (within 5.2)

Revision B's rows in ``runs/signoff.csv`` held the figures of the bench
before the class-method bench; the base revision's rows carry the later
bench's figures. ``signoff run signoff/umb_bank_eco.toml --only
lock,design,bench --record`` wrote revision B's figures: the same as the
base revision's for the shared runs (``bench_cycles`` 20,794, workload
254 to 18,404 ns, 58 stall cycles at full rate, 0 and 0 for the two
line-rate wrap figures), with its three write-priority figures unchanged
(240, 267, 372). Then, at d35eb1e, ``make signoff-umb_bank_eco
SIGNOFF_JOBS=4`` found every file up to date and gave::

    umb_bank_eco: SIGNOFF PASS umb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 20 minutes 54 seconds, with equivalence to the patched RTL 6 of 6,
the frozen-layout check 7 of 7 and record 28 of 28. Its figures are those
of ``sixth_pass_bank_eco``: setup +10.8 ps at SS, hold +8.7 ps at FF,
49.7 mW, 23 ECO cells.

``make runs/umb_bank_route.png`` on this build's partition wrote a
picture byte for byte the same as the committed
``runs/umb_bank_route.png``.

The top by make signoff-umb
---------------------------

``make signoff-umb SIGNOFF_JOBS=3`` started at 04:50 with the files of
fb02ce7, once the partition's views existed, and builds the top to its GDS at the thread
counts pinned in ``flow/flow.mk`` before it runs sign-off. Every figure
that it reached repeats the twelfth pass (``runs/top_twelfth_pass.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - ended
     - figures
   * - floorplan to scan
     - 8
     - 04:53
     - n/a
   * - global placement and placement
     - 4
     - 05:24 (31 min)
     - -199.5 ps at SS, TNS -150.1 ns, 75,949 cells
   * - tree
     - 10
     - 05:53 (28 min)
     - -127.4 ps at SS, TNS -107.0 ns, 82,860 cells
   * - global route and its repair
     - 10
     - 07:25 (92 min)
     - 135 first-route overflows (M2 39, M4 72, M6 21), -243.1 ps at SS,
       -19.5 ps hold at FF, 85,091 cells

``make runs/umb_place.png`` on this placement wrote a picture byte for
byte the same as ``runs/umb_place_twelfth.png``, which is this
placement's picture. The detailed route started at 07:25 on fourteen
threads; its first two rounds read 95,258 and 52,524 violations, as on
the twelfth pass (at 30.9 GB by the third). The session's end stopped it
in its third round. Its build folder was kept, and the next section
takes the top on from its global route database.

The top's route and sign-off from the kept build folder
-------------------------------------------------------

The build folder of the run above was kept, and a new checkout at
ac9817b found it with every stage of the top up to global route built.
``make signoff-umb`` on it first ran the partition's extraction and ECO
again: the extraction's rule went by the dates of its inputs, and the
new SPEF differed from the old one only in its date line. At 4f117cf
extraction has its own content stamp and a stamp hashes a SPEF without
its date line. The stamps that hold a SPEF changed format with that, so
the partition's ECO ran once more by make on eight threads. It wrote a
database of the same content (its final stage's stamp did not change),
the abstract was written again, and the LEF and the three Liberty views
came out with the sha1 that the top's stamps hold. No stage of the top
ran again before its detailed route.

The top's detailed route was started by make while that ECO ran, with
the partition's views held as they were (``make build/umb/10_route.odb
-o build/umb_bank/umb_bank.lef -o build/umb_bank/umb_bank_slow.lib ...``),
so that make would not build the partition first; the views were then
found unchanged, as above. The route ran its eight rounds on fourteen
threads in 3 hours 20 minutes (11:38 to 15:04; 80 minutes of it beside
the partition's ECO runs on eight threads), with a peak of 31.9 GB, and
every round repeated the twelfth pass::

    [INFO DRT-0199]   Number of violations = 95258.     round 0
    [INFO DRT-0199]   Number of violations = 52524.     round 1
    [INFO DRT-0199]   Number of violations = 54848.     round 2
    [INFO DRT-0199]   Number of violations = 32384.     round 3
    [INFO DRT-0199]   Number of violations = 26595.     round 4
    [INFO DRT-0199]   Number of violations = 24231.     round 5
    [INFO DRT-0199]   Number of violations = 23045.     round 6
    [INFO DRT-0199]   Number of violations = 22188.     round 7
    [WARNING FLW-0091] detailed route left 22188 violations and goes on, see build/umb/reports/route_drc.rpt

``make signoff-umb SIGNOFF_JOBS=12`` then built the fill, extraction,
ECO stage, final database and GDS (15:04 to 15:18), and the ECO stage,
report-only, read what the twelfth pass read::

    [INFO FLW-0100] extracted: setup -395.7 ps, hold -39.7 ps, 3057 slew or capacitance violations
    [WARNING FLW-0108] ECO skipped: 6492 setup and 323 hold endpoints and 3057 slew or capacitance violations left

``make runs/umb_route.png`` on this final database wrote a picture byte
for byte the same as ``runs/umb_route_twelfth.png``, which is therefore
this layout's picture. So the layout that sign-off read below is the
twelfth pass's layout of the present RTL (52016f0), built by make from
the flow files of fb02ce7 and the Makefile and stamps of 4f117cf.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/umb.toml -j 12``, started by ``make signoff-umb``
at 15:18 once the files were built, printed each group as it ended (its
log is ``build/checks/signoff/umb.log``)::

    PASS  lock, design, size, bench (16 of 16), structure, equiv (6 of 6), coverage, rtl (6 of 6),
          grid, mutants (survivor 26), placement, crossings (5 of 5), gatesim (24 of 24),
          macros (15 of 15), parasitics, corners (11 of 11), power, exceptions, constrained, sdc
    N/A   frozen, rebuilt, antenna
    OPEN  drc          3 of 24 items passed        (40 min)
    OPEN  electrical   7 of 13 items passed: slew 2959 pins over at SS (worst 0.649 ns at
                       handle_epoch[591]_reg/SE), 1892 at TT, 1900 at FF; none over capacitance
    OPEN  slack        25 of 36 items passed: setup -0.396 ns at SS (6356 of 46011,
                       bank_ready[3]_reg to link_write_chunk[4]_reg), -0.178 at TT, -0.053 at FF;
                       output setup -0.172 ns at SS (387 of 998, dma_tuser from u_egress.slot_read),
                       -0.042 at TT; hold -0.040 ns at FF (203), -0.033 at TT (14), -0.027 at SS (4)
    OPEN  lvs          6 of 7 items passed: 145 shorts, VDD to VSS among them
    OPEN  clocks       11 of 16 items passed: port skew 68.8 ps at SS (205 of 4803), 53.0 at TT,
                       50.8 at FF; clock slew 227.4 ps at TT (621 of 21597 clock pins)
    OPEN  ir           0 of 2 items passed: VDD 2.01% (14.0 mV at u_chain.u_link_even.u_macro),
                       VSS 1.91%

and, at 17:14, after the routing group's rule check of the routed nets in
strips::

    OPEN  routing      4 of 45 items passed: Lef58EolKeepOut/M2 2421, Lef58CutSpacingTable/V3 861
                       and V4 612, Cut_Short/V2 242, and 37 more rules, all markers that it names
                       at x 299 to 328 um, y 176 to 222 um
    FAIL  levels       0 of 1 items passed
            fail umb_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed
    FAIL  record       22 of 25 items passed
            fail cell_area_um2: 16701, recorded as 16157 (within 323)
            fail power_mw: 50.449, recorded as 250.6 (within 5.01)
            fail wire_length_um: 2.2681e+06, recorded as 1.9527e+06 (within 3.91e+04)
    SIGNOFF FAIL umb (not signed off): 21 passed; failed: levels, record; open: routing, ir, drc,
            lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

in 1 hour 56 minutes on twelve jobs (the sign-off process itself held
20 GB at one reading).
``make signoff-umb`` printed that verdict and exited 2.

The levels item failed because the partition's GDS had been written
again by make in this session: its rule goes by dates, the new
checkout's ``gds.py`` was newer, and KLayout wrote the write time into
the file's header, so the GDS that the partition's sign-off at d35eb1e
had judged was gone. At 2361f42 ``gds.py`` writes no time; two writes of
the partition's GDS from one DEF then gave the same bytes. The record
item compares with the eighth pass's top figures in
``runs/signoff.csv``, which a run with ``--record`` renews; this run had
none. Both are listed in ``signoff/pending`` as they stand, with the
seven open groups, each with this run's figures. Why the power figure
fell from the eighth pass's 250.6 mW to 50.4 mW has not been looked
into.

Against the eighth pass, the last layout that sign-off had read: setup
-400 to -396 ps at SS, output setup -175 to -172 ps, hold at FF -33 to
-40 ps, slew misses at SS 6,307 to 2,959, port skew 53.6 to 68.8 ps, clock
slew 142.8 to 227.4 ps, IR drop 3.54% to 2.01%, lvs shorts 197 to 145.
The drc group lists 21 of its 24 deck items as failed, where the eighth
pass's run listed 14 of 17. The markers that it
names first for each rule lie in the route's pocket, at x 286 to 339 um
and y 185 to 222 um::

    M4.S.2 1208   M5.S.2 376   M4.AUX.3 260   M4.S.1 240   M6.S.2 126   M4.W.3 57
    M5.AUX.3 44   M5.W.3 16    M6.S.1 8       M3.W.1 2     M5.S.1 2     M3.S.1 1   and 9 more

The project's checks on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside sign-off, ``make signoff SIGNOFF_CONFIGS= SIGNOFF_CHECKS="check-targets-all
check-flat sim-checks scan-flush-umb_bank_eco"`` ran the project's own
checks of ``make signoff`` on the routed databases (niced, 15:18 to
15:29). A first start at 15:04, before the top's final database
existed, failed each check that reads it with "cannot read
build/umb/final.odb", as it should. Of the second::

    check-targets-all: passed (partition 9 of 9, top 8 of 8)
      ok    slvt_share: 5385 of 85091 cells SLVT, 6.3% (at most 28%)
      ok    scan_chains: chains per clock core_clk 16 match_clk 1, longest 1314 flops
    check-flat: FAILED
      FAIL flat_clock: core_clk insertion 580/476/422 ps, skew 277/246/234 ps; match_clk insertion
           262/187/147 ps, skew 18/13/11 ps (SS/TT/FF; at most 600 and 100); over the limit: core_clk
           skew at SS, core_clk skew at TT, core_clk skew at FF
    sim-checks: FAILED
      SCAN FLUSH PASS umb_bank: 4 chains (4 on core_clk) shift all 5253 flops
      SCAN FLUSH PASS umb: 33 chains (32 on core_clk, 1 on match_clk) shift all 42609 flops,
           579 to 1314 stages a chain, 5 of odd length come out inverted, 28 of even length true
      XCHECK FAIL: 1144 unknown control values in 465 core and 397 match cycles after reset
    scan-flush-umb_bank_eco: passed (4 chains, 5,254 flops)

make stops a target at its first failing part, so ``check-flat-timing``
and ``read-latency`` did not run there; each was run on its own
afterwards::

    FAIL flat_timing: func SS WNS -408.2 TNS -717019.5 hold -27.3 edge -408.2/92.6;
         func FF WNS -230.8 TNS -1305.2 hold -39.7 edge -230.8/0.1; shift SS WNS 7136.2 TNS 0.0
         hold -27.3 edge 7136.2/92.6; shift FF WNS 7306.6 TNS 0.0 hold -39.7 edge 7306.6/0.1
         (ps, edge: setup/hold across the partition pins)
    READ LATENCY PASS: 2949 reads on 4 banks (0 refused) each take 4 edges from the issue
         register to the return capture, as the plan's table gives

The four-state reset check (``xcheck``) simulates the top's synthesized
netlist with Icarus, with both resets released together and the ingress
data unknown while its valid is low. On this RTL the core reset's
synchronizer releases at 51.9 ns; the notice unit's classify-queue count
(``u_notice.classify_count``) turns unknown at 52.8 ns, the completion
FIFO's write data at 62.4 ns, while the block writes its RESET notice
(the bench sees ``cpl_data[31:0] = xxxx000X``), and the FIFO's write
pointer (``u_completion_fifo.write_bin_next[0]``) at 63.3 ns, so that
``cpl_valid`` and ``mcmd_ready`` stay unknown for the rest of the run.
Traced back through the netlist and the simulation's values, the unknown
enters the count through two XNOR2 cells from classification's L-stage
registers that have no reset (``l_config``, ``l_bad_length``,
``l_bad_type``, ``l_drop``, ``l_first``, ``l_message_last``), while
``l_valid`` is low. In the RTL every branch of ``notice_valid`` is gated
by ``go`` (``l_valid && resources``) or by ``expiry_fire``, so by that
reading those registers cannot reach the count while L is empty, and
the unknown is the netlist's pessimism; no tool has shown that. The same
check, run by hand on the synthesized netlist at earlier commits, gave::

    8241d04 (third pass)   XCHECK PASS
    c650103                XCHECK PASS
    0ed7a41                XCHECK FAIL: 1144 unknown control values
    8ffdfaa (eighth pass)  XCHECK PASS
    e795c45                XCHECK FAIL: 1144 unknown control values
    52016f0 (present RTL)  XCHECK FAIL: 1144 unknown control values

so it comes and goes with the netlist's structure. Setting the four new
flops of e795c45 that have no reset (``mark_sent``, ``mark_ahead[1:0]``,
``expiry_mark_clear``) to 0 or to 1 at the start did not change the
result. Sign-off's own gate-level simulation of this layout passes 24 of
24 (above). The check stays failed.

What make signoff needs from one session
----------------------------------------

From an empty folder, the whole target takes the partition (62 to 78
minutes), the top to its GDS (about 5 hours 20 minutes, with a detailed
route of 2 hours 14 minutes to 3 hours 20 minutes), revision B's ECO
(about 25 minutes, beside the top), and the sign-off of four levels: 20
to 26 minutes for each partition level on four jobs, and about 2 hours
for each top level on twelve jobs, the top on revision B being the base
top's database read against revision B's views. That is more than eight
hours, so ``make signoff`` has not run to its end as one command, and a
top's sign-off needs a build folder that outlasts a session.
