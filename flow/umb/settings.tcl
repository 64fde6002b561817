# Top level

set top_module umb
set macro_masters {fakeram_256x64 fakeram7_256x32}
set partition_masters {umb_bank}

# Synthesis
set synth_parameters {}
set synth_blackboxes {umb_bank}
set synth_partition_macros {fakeram_256x128}
set synth_vts {LVT}
set synth_delay_ps 952
# A gate costs about three hold muxes of area and adds a branch that the
# tree must balance. Groups of 16 flops or more, about a leaf's load, hold
# nine tenths of the enabled flops. Narrower ones average about eight.
set synth_clock_gate_min_width 16
# Classify's lookup register holds a beat that does not issue, and the issue
# decision comes late in the cycle: as a gate's enable it would have to meet
# the gate's early clock (plan, Clock-gate enables), so it stays a select.
# Egress's read pointer copies move on dma_tready, for the same reason.
# Registers behind classify's lookup gate that synthesis names after the
# outputs they drive (cfg_address, cfg_write_data, classify_notice,
# config_opcode) need patterns of their own: on the third pass these 72
# flops had a second gate behind the lookup gate, and were clocked last,
# about 100 ps after the rest at SS on the tree's placement estimate.
set synth_clock_gate_exclude {
  u_classify.l_* cfg_address* cfg_write_data* classify_notice* u_classify.config_opcode*
  u_egress.slot_read*
}
# The RTL match pairs registers by name, and it reads each state machine in
# the RTL's own encoding and an array's bits as NAME[index][bit]. With
# recoded states and flat array names, 2,337 of its registers found no
# partner (top RTL-match record).
set synth_recode_fsm 0
set synth_memory_names 1
# The return merge's OR stages stay modules of their own through logic
# mapping. Mapped flat, the four partitions' return buses met in one OR4 a
# bit at the strip's centre (x 393 um), so that every cut between the
# partitions and the centre carried two or three 512-bit buses: 4,127 nets
# crossed x 325 um on the sixth pass's placement, 1,034 of them returns from
# u_bank0 and u_bank1, where the global route overflowed (top sixth pass).
set synth_keep_modules {umb_return_stage}
# Flops without a reset that are only loaded with a constant, or loaded
# like another flop, stay as the RTL has them. Removed or merged, 94 of
# them differed from the RTL's in the match's random runs until their first
# load (12 outputs and 434 next states). Keeping them costs 405 flops and
# 1.7% of the area.
set synth_keep_dont_care 1

# Floorplan
set partition_channel_um 12.0
set strip_height_um 85.0
set die_margin_um 2.16
set macro_halo_um 1.0
set table_clearance_um 150.0
set tap_distance_um 25

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Placement
set place_vts {LVT SLVT}
# The strip's cells cover about a quarter of it. At 0.60 they clumped
# around the table macros and global route did not converge there; at 0.45
# they filled the strip and 2,270 endpoints missed setup on the longer wires
# between the partitions and the read scheduler (top placement record).
# Since then the column at x 300 to 325 um, where classification's handle
# arrays sit, has become the strip's bottleneck for east-west wires: the
# route probe read the eleventh pass's placement at 282 overflows, all in
# that column. From that pass's scan database, 0.50 read 114 and 0.45 read
# 36, for 5% more wire and setup after placement of -200 ps against -128 ps
# (top twelfth pass record).
set place_density 0.45
set place_padding_sites 0
# Classification's handle array (its state flops, allocation gates, decoders
# and the scanners' muxes) settles around x 270 to 340 um. On the eighth
# pass it packed about 14 signal pins into each square micron there, and the
# route left 4,569 of its 5,035 violations in that pocket. Padding every
# cell by two sites spread it but lengthened the strip's wire by 18% (ninth
# pass). A partial blockage over the array's box at 60% for global
# placement (place_partial_blockages {{265 185 345 245 60}}) took the
# box's densest 10 um bin from 1,462 to under 1,240 signal pins, but
# global route then read 45 overflows and -426 ps at SS against 8 and -343
# ps without it, so none is set until a detailed route can judge the
# pocket (top tenth pass record).
set place_partial_blockages {}
set place_routability_use_grt 0
# The fifth pass's placement kept the netlist of the timing-driven passes'
# repair, some 14,000 buffers swapped at an overflow of 0.19, then diverged
# and was reverted to that overflow: the strip's centre was packed to 88% of
# its rows and the router's first round left 88,093 violations there. The
# repair's netlist is no longer kept, and placement then converges. The
# routability passes stay: without them the route probe of the placed top
# read 816 overflows, all horizontal, in the column x 300 to 350 um that the
# strip's east-west traffic crosses, and 1,464 after the tree; with them
# (2,638 rounds, cells inflated by 35% where the estimate is congested) the
# probe read 136, at most 23 in a 25 x 15 um bin, and the wire fell from
# 2.54 to 2.26 m. Setup after placement is -193 ps against -113 ps, which
# the tree's and global route's repairs take on.
set place_keep_resize_below_overflow 0
# The first repair buffers each net before placement, as a tree. Run on the
# rough placement, it strung the 256 loads of each of the handles'
# broadcast nets (the next generation, which carries the core reset, and
# the epoch) as a chain of up to 18 slew buffers, each driving sixteen
# loads and the next; placement kept the chains, and the worst setup path
# of the eighth pass ran through fourteen of them (-400 ps after
# extraction). Before placement the same nets get trees two to four
# buffers deep (top ninth pass record).
set place_first_repair pre_placement
set place_routability_driven 1
# Synthesis ties every constant register input of the top to one TIELO
# and one TIEHI cell. On the third pass the TIELO net reached 252 loads
# across 400 um, with 160 fF of wire and 8.6 ns of slew at SS (sign-off's
# electrical check), so each load gets a tie of its own (place.tcl).
set repair_ties 1
# Port buffers come ahead of the first repair, since the scan enable port
# drives every scan flop (see global_place.tcl)
set place_buffer_ports 1
# Fences as edge and units, for example {west {ingress classify} east
# {read_sched egress}}, each sized to its cells at the utilization below.
# None is set: fencing the plan's units at the die's ends lengthened the
# wires between them and the centre and made setup worse (see the top's
# placement record).
set place_fences {}
set fence_utilization 0.45
set max_fanout 24
set setup_margin_ps 0
set hold_margin_ps 10

# Scan
set scan_enable_port scan_en
set scan_chains {core_clk 16 match_clk 1}
set scan_band_um 5.0
set scan_order_by_clock_net 1
# Flops a scan enable buffer, along each chain
set scan_enable_group 64
# First stages of the synchronizers, in the database's escaped names
set scan_no_chain_end {*.stage\\\[0\\\]_reg}

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_macro_lead_ps 10
set cts_gate_delay_buffer BUFx2_ASAP7_75t_L

# Repair once the tree is built
set tree_setup_margin_ps 15
set tree_hold_margin_ps 10

# Routing
set route_layer_adjustment 0.25
# Layer adjustments, for global route and for a placement that judges its
# congestion by global route. The strip's traffic runs east and west, and at
# a flat 0.25 the placed top overflowed 47,800 times after five extra
# rounds, nearly all on M2, M4 and M6 around the UMT macros, while M7 was 9%
# used. M2 keeps most of its reserve for pin access, and the upper layers
# give theirs up; five rounds then left 9,900.
set route_layer_adjustments {M2 0.30 M3 0.15 M4 0.05 M5 0.10 M6 0.0 M7 0.0}
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on the routed database
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3
