# Pauri-UMB

Pauri-UMB is the unexpected-message buffer of a 400 Gb/s HPC NIC. It
stores eager packets whose receive is not yet posted, in 256-byte chunks
striped over four payload banks. When the matcher finds the receive, the
block moves the stored message to the DMA engine in order, at one 64-byte
beat per cycle, and forwards the message's later packets straight to the
user buffer. A spill engine drains the oldest messages to a host overflow
ring when the store runs full. The block is built in ASAP7 at 1.05 GHz as
a top level, `umb`, with four copies of the hardened partition `umb_bank`
and 36 SRAM macros.

The partition is signed off in both revisions: rebuilt by make from an
empty build folder at 74abd77, the base revision gave SIGNOFF PASS (run
`sixth_pass_bank`, 29 checks) and revision B, the arbiter ECO made on that
frozen routed database, gave SIGNOFF PASS too (run `sixth_pass_bank_eco`,
30 checks). The base revision, rebuilt by make from an empty build folder
once more at 26e8c43, gave SIGNOFF PASS with the same figures (run
`bank_rebuild_empty`). At d35eb1e, `make signoff` on the two partition
levels from an empty build folder gave SIGNOFF PASS on the base revision
(run `make_signoff_banks`), and revision B, once its recorded bench
figures were renewed, SIGNOFF PASS by `make signoff-umb_bank_eco` (run
`make_signoff_eco_record`), with the same figures again
(`runs/make_signoff.rst`).
The top is not signed off, so the design is not signed off and release 1.0
has not been made.

The top's RTL passes every run of the top-level testbench, and each fault
that simulation of the top found has a run of its own there
(`runs/rtl_repairs.rst`). The strip's power grid has M2 rails, as the
partitions have. The last layout of the top that sign-off read is that of
the present RTL (52016f0): the twelfth pass's layout, rebuilt by make from
an empty build folder with the flow files of fb02ce7, routed from its kept
global route at ac9817b, finished and signed off by `make signoff-umb` at
4f117cf (run `make_signoff_top`, `runs/make_signoff.rst`). Its route,
extraction and picture are the twelfth pass's. On it sign-off passes the
function checks (bench, coverage, mutants, equivalence, RTL, gate-level
simulation of the layout, crossings) and the placement, grid, power,
macro, parasitics and corner checks. It misses slack (setup -396 ps at
SS, output setup -172 ps, hold -40 ps at FF), routing (22,188 violations
left after eight rounds, most in one pocket of the handle logic), drc,
lvs (145 shorts), electrical limits (2,959 pins over the slew limit at
SS), port skew (68.8 ps at SS), clock slew (227 ps at TT) and IR drop
(2.01%), and its verdict is SIGNOFF FAIL, on the levels and record items
as well (see the open list). Its ECO ran report-only. The project's four-state reset
check fails on the present RTL's netlist (see the open list).

![The routed top of run twelfth](runs/umb_route_twelfth.png)

*The top as routed in run `twelfth` (the present RTL, flow at abe65e8),
with the four partitions along the south edge and the top's logic and
table macros in the strip above them. The route still holds 22,188
violations. The layout that sign-off read in run `make_signoff_top` gives
this picture byte for byte. The eighth pass's route is
`runs/umb_route.png`.*

## Targets and results

The figures are those in `runs/` and `signoff/pending` at this README's
commit. The top's timing, clock, electrical and IR rows are sign-off's on
the layout of the present RTL (run `make_signoff_top`, commit 4f117cf),
and its outline, pin, layer, Vt, chain and clock-tree rows are the
project's own checks on that layout, and its read latency the project's
check on the same RTL (run `make_signoff_top_checks`, 4f117cf); rows that
still name `top_third_pass` were not read again.
Each row names the run (in `runs/runs.csv` or a record in `runs/`) and the
commit that made the figure. For the project's own checks on the top's
third pass, the commit is that of the database they read. The SRAMs have
typical-only Liberty and the top is timed against the partition's
abstract, so figures marked *est.* are estimates.

| target | specification | base revision, measured | run | commit | revision B |
|---|---|---|---|---|---|
| core clock, partition | 1.05 GHz (0.952 ns), setup met at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty | +10.2 ps *est.* | `sixth_pass_bank` | 74abd77 | +10.8 ps *est.* (`sixth_pass_bank_eco`, 74abd77) |
| core clock, top | as above | -395.7 ps at SS (`bank_ready[3]_reg` to `link_write_chunk[4]_reg`), 6,356 of 46,011 endpoints *est.* | `make_signoff_top` | 4f117cf | not run |
| hold, partition | met at FF with 8 ps uncertainty | +8.7 ps *est.* | `sixth_pass_bank` | 74abd77 | +8.7 ps *est.* (`sixth_pass_bank_eco`, 74abd77) |
| hold, top | as above | -39.7 ps at FF, 203 of 45,990 endpoints; -27.3 ps at SS (4) *est.* | `make_signoff_top` | 4f117cf | not run |
| matcher clock, top | 0.9 GHz (1.111 ns), asynchronous to the core clock | not measured alone, because sign-off gives one worst path per mode and corner and every one it names is on `core_clk` | `top_third_pass` | b1bda46 | not run |
| scan shift, partition | 100 MHz (10 ns) in mode `shift` | timing met in sign-off, scan flush passes through 4 chains | `sixth_pass_bank`, `top_third_pass` on the release build | 74abd77, 4c9e8c0 | timing met in sign-off (`sixth_pass_bank_eco`, 74abd77) |
| scan shift, top | 100 MHz (10 ns) in mode `shift` | shift setup met (flat +7.1 ns at SS); hold in mode `shift` -39.7 ps at FF on the functional paths; scan flush passes through 33 chains (42,609 flops) *est.* | `make_signoff_top`, `make_signoff_top_checks` | 4f117cf | not run |
| ingress `in_*` | 380 ps in and out | inputs met at every corner (figure not recorded), output hold met (note 1) *est.* | `top_third_pass`, `make_signoff_top` | b1bda46, 4f117cf | not run |
| match commands `mcmd_*` | 450 ps in and out | inputs met at every corner (figure not recorded), output hold met (note 1) *est.* | `top_third_pass`, `make_signoff_top` | b1bda46, 4f117cf | not run |
| DMA stream `dma_*` | 500 ps in and out | -171.8 ps output setup at SS (`dma_tuser[28]` from `u_egress.slot_read[0][1]_reg`, 387 of 998 endpoints), -42.3 ps at TT *est.* | `make_signoff_top` | 4f117cf | not run |
| completions `cpl_*` | 450 ps in and out | output setup met at SS, output hold met (note 1) *est.* | `top_third_pass`, `make_signoff_top` | b1bda46, 4f117cf | not run |
| partition ports | 0.70 ns in and out against the mean clock arrival | met in the partition's sign-off. Flat across the pins, -408.2 ps setup at SS and +0.1 ps hold at FF *est.* | `sixth_pass_bank`, `make_signoff_top_checks` | 74abd77, 4f117cf | met in the partition's sign-off (`sixth_pass_bank_eco`) |
| clock insertion | at most 600 ps from the clock port to any flop or SRAM, over both levels | flat `core_clk` 580 ps at SS (476 ps TT, 422 ps FF), `match_clk` 262 ps. Partition alone 220 ps *est.* | `make_signoff_top_checks`, `bank_rebuild` | 4f117cf, c131cba | not run |
| clock skew | within 100 ps over every flop and SRAM of both levels | flat `core_clk` 277 ps at SS (246 ps TT, 234 ps FF), `match_clk` 18 ps. Partition alone 34 ps *est.* | `make_signoff_top_checks`, `bank_rebuild` | 4f117cf, c131cba | not run |
| port skew (sign-off's) | at most 47.6 ps over the port registers | top 68.8 ps at SS (205 of 4,803 registers over), 53.0 ps at TT, 50.8 ps at FF. Partition met | `make_signoff_top` | 4f117cf | not run |
| clock slew (sign-off's) | at most 60 ps at TT | top 227.4 ps (621 of 21,597 clock pins over). Partition met | `make_signoff_top` | 4f117cf | not run |
| slew and capacitance (sign-off's) | 0.32 ns slew, capacitance from the Liberty | top 2,959 pins over slew at SS (worst 0.649 ns at `handle_epoch[591]_reg/SE`), 1,892 at TT, 1,900 at FF; none over capacitance. Partition met | `make_signoff_top` | 4f117cf | not run |
| top outline | 3:1, about 762 x 254 um | 761.6 x 253.8 um, 3.001:1 | `make_signoff_top_checks` | 4f117cf | not run |
| top die area | at most 195,000 um2 | 193,284 um2 (note 2) | `top_third_pass` | b1bda46 | not run |
| top channels | four partitions in a row on the south edge, channels at most 12 um | 11.98 um, 11.98 um and 11.98 um | `make_signoff_top_checks` | 4f117cf | not run |
| top pin edges | ingress west, DMA east, match, completion, clock and scan ports at the north centre | 1,809 pins on their planned edges | `make_signoff_top_checks` | 4f117cf | not run |
| partition shape | near square | core 176.0 x 153.9 um | `bank_wq_depth` | 31a9f8b | not run |
| partition pin edge | every pin on the north edge, facing the strip | pin sides pass | `top_third_pass` on the release build | 4c9e8c0 | not run |
| partition die area | 27,500 to 29,500 um2 | 28,528 um2, sign-off's goal passes | `sixth_pass_bank` | 74abd77 | 28,528 um2 (`sixth_pass_bank_eco`) |
| partition utilization | 52% | 55.5% routed, after 2,314 ECO hold buffers | `bank_rebuild` | c131cba | not run |
| routing layers, top | signals on M2 to M7, M8 and M9 for power only | signals M2 to M7, clock M4 to M7, 140 supply shapes on M9 | `make_signoff_top_checks` | 4f117cf | not run |
| routing layers, partition | M2 to M6 | routing layers pass | `top_third_pass` on the release build | 4c9e8c0 | not run |
| macros | 36: 32 payload 256x128 (8 in each partition), 2 UMT 256x64, 2 link-table 256x32 | 8 in each partition, 4 at the top, and sign-off's macro check passes 15 of 15 on the top | `bank_route`, `make_signoff_top` | 0c11845, 4f117cf | not run |
| cells, partition | about 22,000 placed, size setting 44,000 | 24,345 placed (2,314 of them ECO hold buffers), 10,501 synthesized | `sixth_pass_bank` | 74abd77 | 24,367 placed (`sixth_pass_bank_eco`) |
| cells, top | planned 25,000 (first estimate 18,000), size setting 36,000 with synthesized logic at most 54,000 | 53,837 logic cells by the size check, 58,158 synthesized, 72,593 placed | `eighth_pass_rtl_size`, `eighth_pass` | 8ffdfaa | not run |
| Vt mix, top | SLVT at most 28% of cells, LVT free | 6.3% (5,385 of 85,091) | `make_signoff_top_checks` | 4f117cf | not run |
| Vt mix, partition | SLVT at most 28% of cells, LVT free | SLVT share passes (the 1.0% kept in `runs/history.rst` has no run record) | `top_third_pass` on the release build | 4c9e8c0 | not run |
| scan chains, partition | one clock each, at least 4, at most about 1,500 flops each | 4 chains of 5,253 flops in all, longest 1,314 | `bank_wq_depth`, `top_third_pass` | 31a9f8b, 4c9e8c0 | 4 chains, 5,254 flops, scan flush passes (`bank_functional_eco`) |
| scan chains, top | one clock each, at most about 1,500 flops each, at least 9 on `core_clk` | 16 on `core_clk` and 1 on `match_clk`, longest 1,314 flops | `make_signoff_top_checks` | 4f117cf | not run |
| IR drop, partition | 0.7% per rail of the 2.5%, with 3 mW per 256x128 macro | 0.45% (worst rail, 3.15 mV) | `sixth_pass_bank` | 74abd77 | 0.45% (`sixth_pass_bank_eco`, 74abd77) |
| IR drop, top | 1.8% per rail of the 2.5%, with 1.5 mW per smaller macro | 2.01% VDD (14.0 mV at the link table `u_chain.u_link_even`), 1.91% VSS, static *est.* | `make_signoff_top` | 4f117cf | not run |
| `move_4k_cycles` | at most 64 | 64 | bench run `workload` (`signoff run --only bench`) | a4afcd3 | not run |
| `ingress_4k_cycles` | at most 64 | 64 | bench run `workload` | a4afcd3 | not run |
| 64-byte messages at line rate | no ingress stall at 0.744 messages a cycle | 0 stall cycles and 741 moves per 1,000 cycles; 0 stall and 0 `in_tready` low cycles over 3,000 messages and 11 allocator wraps | bench run `small_msgs` | a4afcd3 | not run |
| read latency | at most 7 cycles without contention (4 planned) | 4 cycles on every one of 2,949 reads (none refused) | `make_signoff_top_checks` | 4f117cf | not run |
| chunk allocation | one cycle, the bit cleared in it | not measured, because no check times the allocator alone (the line-rate run needs a chunk in 0.744 of the cycles and never stalls) | n/a | n/a | not run |
| ECO size | at most 300 cells added or moved in each partition | n/a | n/a | n/a | 23 cells added, 0 moved, 1 removed (the ECO's count and sign-off's frozen check agree) (`sixth_pass_bank_eco`, 74abd77) |
| ECO frozen layout | macros, pins, grid and clock tree unchanged, the new flop on an existing clock leaf and scan chain | n/a | n/a | n/a | sign-off's frozen check passes 7 of 7; the new flop is on leaf `clknet_4_9_0_core_clk_regs` and a partition chain (`bank_functional_eco`) |
| ECO proof and sign-off | equivalent to the changed RTL, signed off again in all four instances | n/a | n/a | n/a | equivalence to the patched RTL passes (5,254 registers); the partition gives SIGNOFF PASS; the top on revision B has not been signed off (`bank_functional_eco`) |

1. On the layout of the present RTL (`make_signoff_top`, 4f117cf),
   sign-off's output hold item passes at every corner and mode (worst
   +30.8 ps at FF, `dma_tkeep[36]`), so every output meets hold there;
   the input figures are still those of `top_third_pass`.
2. The die-area goals joined the limits at 33dcbb2. Sign-off has judged
   the partition's (run `sixth_pass_bank`), not yet the top's.

## What is closed and what is open

Closed:

- The partition, base revision, and revision B: SIGNOFF PASS on both,
  from a rebuild by make at 74abd77 (`runs/runs.csv`, rows `sixth_pass_bank`
  and `sixth_pass_bank_eco`). Revision B adds 23 cells to the frozen
  database and is proved equivalent to the patched RTL; its bench phase for
  the new refusal fails on the base arbiter (`runs/eco_bench.rst`). Both
  passed again at d35eb1e by `make signoff` and `make signoff-umb_bank_eco`
  from an empty build folder (rows `make_signoff_banks` and
  `make_signoff_eco_record`).
- The specification, the interface (both revisions' read decision), the
  review table, the Murphi models, the RTL, the reference model and the
  testbench. On the top at a4afcd3, sign-off's bench passes 16 of 16 items,
  coverage 3 of 3 (lines 99.884%) and mutants 29 of 30 (`runs/rtl_repairs.rst`,
  run `bench_stored_stall`). The
  top's survivor, #26 (bit 2 of a constant in `link_word_next`, #25 in
  `runs/mutant_survivors.rst`, where it is argued), is not killed.

Open, with each of sign-off's misses in `signoff/pending`:

- The top is not signed off. Its last sign-off read the layout of the
  present RTL (run `make_signoff_top`, 4f117cf; `runs/make_signoff.rst`):
  SIGNOFF FAIL, with 21 checks passed, failed on levels (the partition's
  GDS had been written again by make after its own sign-off; `gds.py` now
  writes no time) and record (the recorded top figures are the eighth
  pass's), and open on seven groups. It passes the function checks on
  that layout, equivalence (6 of 6)
  and gate-level simulation (24 of 24) among them, so the layout holds the
  two lost-tail expiry mends. It leaves open, each in `signoff/pending`
  with its figure: slack (setup -395.7 ps at SS over 6,356 endpoints,
  output setup -171.8 ps, hold -39.7 ps at FF over 203), routing (22,188
  violations), drc (21 of 24 deck items, the markers it names in the
  pocket), lvs (145 shorts, VDD to
  VSS among them), electrical (2,959 pins over the slew limit at
  SS), clocks (port skew 68.8 ps at SS against 47.6 ps, clock slew
  227.4 ps at TT against 60 ps) and ir (2.01% on VDD, 1.91% on VSS,
  against 1.8%).
- The layout is the twelfth pass's (`runs/top_twelfth_pass.rst`),
  rebuilt by make from an empty build folder with the files of fb02ce7 and
  finished from its kept build folder. Global route with its repair read
  -243.1 ps at SS and -19.5 ps hold at FF and handed 129 overflows to the
  detailed router, whose eight rounds left 22,188 violations, 21,377 of
  them in the pocket (below). The ECO stage, report-only, read -395.7 ps
  at SS, -39.7 ps hold at FF and 3,057 slew or capacitance violations.
  From an empty folder the partition (62 to 78 minutes), the top to its
  GDS (about 5 hours 20 minutes, its detailed route 2 to 3.3 hours) and
  the top's sign-off (1 hour 56 minutes on twelve jobs) take longer
  than one working session, so a build folder has to outlast a session.
- The pocket is still the top's open problem. It is one column of the
  strip, x 290 to 345 um, where classification's logic sits. The most
  nets of the strip cross it (3,816 at x 320 um against 2,543 at x 400
  um, three in four of them shorter than 100 um), while its pins are no
  denser than at x 210 or x 400 um (`make traffic-umb`, run
  `twelfth_rebuild_traffic`). A lower placement density thins
  its global route overflow without moving it: the route probe read 282
  overflows at 0.55, 114 at 0.50, 36 at 0.45 and 18 at 0.40, while setup
  after placement went from -128 to -370 ps. The flow now places at 0.45.
  The detailed router's misses stayed in the array's cells all the same
  (22,188 against the eighth pass's 5,035, with the handles' clock gate
  nets named most). Padding every cell (ninth pass) and partial blockages
  (tenth and eleventh passes) did not help either. A blockage over the
  rows just north of the partitions took the first global route after
  the tree from 135 overflows to 2, but setup after the tree to -199 ps
  against -127 ps, and no detailed route has judged it (run
  `band_blockage_trial`).
- The ECO with its repair has never finished on a routed top: on a copy
  of the eighth route it behaved as a whole route (37 GB, 62,831
  violations at 70% of its first round) and was stopped.
- Open points of the RTL repairs (`runs/rtl_repairs.rst`): `MOVED_COUNT`,
  `SPILLED_COUNT` and `ERROR_COUNT` count at the completion FIFO; a
  ten-cycle window after the core reset in which a matcher reset may or
  may not end the wait for RESET; the lost-tail release holds ingress for
  as long as `dma_tready` or `cpl_ready` holds it back, and a release that
  outlasts a tick delays every other entry's expiry beyond 65,536 cycles;
  the bench's reference model allows that delay only coarsely and assumes
  that no tick is skipped; the run for stored beats held in egress at the
  expiry reaches its case only because egress holds two beats; the Murphi
  message model checks what the release does but not when, and only at
  two packets a message.
- The project's four-state reset check (`xcheck`, in `make sim-checks`)
  fails on the present RTL's synthesized netlist: 1,144 unknown control
  values after reset, `cpl_valid` and `mcmd_ready` unknown from the first
  completion on. The unknown starts in classification's L-stage registers
  that have no reset, while `l_valid` is low, and reaches the notice
  unit's classify-queue count through XNOR cells; by the RTL's reading it
  cannot, so it may be the netlist's pessimism, which no tool has shown.
  The check passed at 8241d04, c650103 and 8ffdfaa and failed at 0ed7a41,
  e795c45 and 52016f0 (`runs/make_signoff.rst`).
- The project's flat clock check fails on the routed top: `core_clk` skew
  277 ps at SS against 100 ps, with insertion 580 ps (within 600 ps).
- The top on revision B (`signoff/umb_eco.toml`, the base top's database
  read against revision B's partition views) has not been signed off; it
  needs only the routed top, which this build folder holds. The top's
  hand-off views (`make views`) and release 1.0 are not made.
- `make signoff` has not run to its end as one command, nor from a fresh
  clone on this machine. Each of its parts except the top on revision B
  has now run by its own target on one build folder: the partition levels
  by `make signoff` from an empty folder at d35eb1e (runs
  `make_signoff_banks`, `make_signoff_eco_record`; SIGNOFF PASS on both
  once revision B's record was renewed), the top by `make signoff-umb`,
  and the project's checks by `make signoff` with no configurations, at
  4f117cf (runs `make_signoff_top`, `make_signoff_top_checks`). From an
  empty folder the whole target needs more than eight hours
  (`runs/make_signoff.rst`).

The order of the runs, with the figures of earlier builds, is in
`runs/history.rst`.

## Building and signing off

The sign-off command `signoff`, installed in `/opt/signoff`, is a tool
that this project needs, and only its SIGNOFF PASS signs a level off. The
other tools are Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, jq, rumur for the models, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds output only.

A stage repeats exactly only at the thread count that built it. The
partition and the top up to scan insertion run on `NUM_THREADS` (8). The
top's later stages are pinned in `flow/flow.mk` to the counts of its
twelfth pass: global placement and placement 4, tree and global route
10, detailed route, fill, ECO, extraction and final views 14
(`THREADS_umb_STAGE` sets one). The detailed route then needs about
32 GB.

| command | what it does |
|---|---|
| `make sim` | every run of the top-level testbench with Verilator |
| `make model` | the Murphi models (nine runs) |
| `make place` | both levels through placement, the top against the partition's abstract |
| `make route` | the partition to GDS and its abstract, then the top to GDS |
| `make abstract-umb_bank` | the partition's LEF and its Liberty at three corners |
| `make views` | the hand-off views of both revisions in `build/handoff/` (`views-base`, `views-eco` for one; `doc/integration.rst`) |
| `make signoff` | every level rebuilt to GDS, `signoff run` on each, then the project's own checks |
| `make signoff-umb_bank` | one level (`signoff/NAME.toml`) rebuilt to the files its configuration reads, then signed off; fails unless SIGNOFF PASS |
| `make check-signoff-files` | every configuration's files resolve, with its `[vars]`, to files that make builds |
| `make check-targets-all` | floorplan and scan targets on both placed levels |
| `make sim-checks` | scan flush, four-state reset and read-latency checks |
| `make check-flat` | clock insertion, skew and timing flat over both levels |
| `make probe-umb` | global route of the placed top without its clock tree |
| `make traffic-umb` | signal pins per bin and nets across each cut of the placed top |
| `signoff run signoff/umb_bank.toml` | sign-off of one level (`--only` or `--early` while working) |
| `bash .ci/run` | the landing checks |

`.ci/run` runs at every landing. It runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, `--only
lock,design,bench` on the partition's revision B, the partition's flow
through global placement, `signoff run --early` on the placed partition
and on the synthesized top, the target check with the bad inputs that
must make it fail, and `make check-signoff-files` with its two bad
configurations. The flow step stops on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply
pin. The script exits non-zero if any step fails. A trial in a fresh
clone at 0b5ef95 with an empty HOME, before the file-list step was
added, passed 9 of 9 in 539 s.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model and top-level testbench |
| `tests/` | the partition's own testbench, and in `cases/` the bad inputs of the project's checks |
| `model/` | Murphi models |
| `constraints/` | one SDC per level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | plan, interface specification, model notes, integration notes, review table |
| `runs/` | the runs table, sign-off figures, run records and history |
