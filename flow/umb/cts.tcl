# Tree builder options
# Leaf clusters of up to 30 flops within 100 um, and clusters of up to 16
# clock gates and partitions within 50 um on the tree above them. The
# defaults put up to four of those in one cluster across 360 um of the strip
# and clocked the top's registers about 700 ps after the port at SS.
# The tree's nets keep the default rule: with double spacing on its 2,777
# nets, global route spent half an hour on their overflow around the tables.
set cts_args {
  -sink_clustering_size 30 -sink_clustering_max_diameter 100
  -macro_clustering_size 16 -macro_clustering_max_diameter 50
  -apply_ndr none
}

# The last-gasp phase of setup repair after the tree ran for over 84
# minutes on this level without ending, on six threads, and was stopped
set tree_setup_repair_args {-skip_last_gasp}

# Latency by kind of sink, and hold before repair
proc level_tree_checks {} {
  global block partition_masters macro_masters

  # Rising arrival at every register's and partition's clock pin, at SS,
  # registers by clock
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      dict set clock_of [get_full_name $pin] [get_name $clock]
    }
  }
  set kinds [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $partition_masters} {
      continue
    } elseif {$master in $macro_masters} {
      set kind sram
    } elseif {[dict exists $clock_of [get_full_name $pin]]} {
      set kind "[dict get $clock_of [get_full_name $pin]] register"
    } else {
      set kind register
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      dict lappend kinds $kind $arrival
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      dict lappend kinds partition [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
    }
  }
  dict for {kind arrivals} $kinds {
    set arrivals [lsort -real $arrivals]
    utl::info FLW 132 [format "clock at %s pins (SS): %d, %.1f to %.1f ps, mean %.1f ps" $kind [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }

  # Hold at FF by kind of endpoint
  set holds [dict create]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_property $path endpoint]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $partition_masters} {
      set kind partition
    } elseif {$master in $macro_masters} {
      set kind sram
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set kind scan
    } else {
      set kind logic
    }
    if {![dict exists $holds $kind]} {
      dict set holds $kind [list 0 0.0]
    }
    lassign [dict get $holds $kind] count worst
    dict set holds $kind [list [incr count] [expr {min($worst, [get_property $path slack])}]]
  }
  dict for {kind figures} $holds {
    utl::info FLW 130 [format "hold before repair at FF, %s endpoints: %d, worst %.1f ps" $kind {*}$figures]
  }
}

# Gates over 64 flops are split, so that no gate needs more than two levels
# of tree below it. So are gates whose flops span more than 80 um: on the
# fourth pass one of classify's write-bus gate copies had seven flops along
# 200 um of the strip, whose leaf arrivals spread by 85 ps, up to 559 ps.
set cts_gate_max_sinks 64
set cts_gate_max_span_um 80

# The 256 handle gates of classification each clock eight flops. On the
# seventh pass the tree builder gave each its own buffers, and with the
# handles' flops they packed the cells at x 275 to 325 um, y 220 to 240 um
# to 86% of the rows' area, in the column where the strip's global route
# overflowed. A gate of up to twelve loads now drives them itself, as an
# ICGx3 (about 2.5 ps of slew a femtofarad at TT, against 7.5 for ICGx1).
set cts_gate_direct_max_sinks 12
set cts_gate_direct_cell ICGx3_ASAP7_75t_L

# match_clk's registers are timed only against their own clock, so the
# macros and partitions are balanced to core_clk's registers alone. With
# match_clk's 573 registers at about 240 ps in the mean, the partitions came
# some 15 ps early.
set cts_balance_clock core_clk

# The partitions leave the tree builder's balancing, which brought every
# register to their pins' arrival plus their insertion delay, and hang on
# the built tree instead
set cts_partition_branches 1

# Trunk
# core_clk runs from its port along the strip through a trunk of three
# levels, so that its far ends are not left to the builder's own branches,
# which reached 665 ps at SS before any balancing. The trunk's buffers and
# the gate feeders are SLVT (82 cells here), for their shorter stage delay.
set cts_trunk_clock core_clk
set cts_trunk_levels 3
set cts_trunk_buffer BUFx16f_ASAP7_75t_SL
set cts_gate_feeder BUFx12f_ASAP7_75t_SL
set cts_gate_feeder_sinks 12
set cts_gate_feeders_per_driver 8
set cts_trunk_pad_buffer BUFx4_ASAP7_75t_L
set cts_trunk_pad_step_ps 25

# Up to four such pads ahead of the macros' and each partition's branch
set cts_branch_pad_limit 4
# On the third pass the trunk's taps were within 13 ps of each other on the
# tree's estimate and 272 to 386 ps apart once routed: the nets from
# trunk_1_0 down to the taps at 238 and 333 um detoured through the strip's
# congested middle and gained 40 to 47 ps each. Double width halves their
# resistance, and double spacing keeps their neighbours' coupling down.
set cts_trunk_ndr {-width {*2} -spacing {*2}}

# The partitions' pins must be clocked some 220 ps ahead of the registers,
# which only the trunk's first levels reach, up to 150 um from the pins.
# The SRAMs take a branch from within 120 um, since the nearest arrival
# lay on the far end of the strip.
set cts_partition_reach_um 150
set cts_macro_reach_um 120

# Hold buffers
# Hold repair may use the kit's delay cells. HB4xp67 gives about two and a
# half times the delay of BUFx2 at FF (28.6 against 11.0 ps at the smallest
# load and slew) for 1.4 times its area. With small buffers alone the tree
# stage inserted 11,605 of them, and they crowded the strip's routing.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
