source flow/scripts/load.tcl

# The scan enable changes only between shift and capture. Sign-off holds it
# by case analysis in func and times it at 10 ns in shift, but the flow's view
# leaves it free with the func port delay, so its setup is not repaired here.
set_false_path -setup -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set db [ord::get_db]

# Rough placement, which orders the scan chains
global_placement -skip_nesterov_place

# The clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Remove the tie or buffer that drove a net which now has no load
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Scan chains
# Each clock's flops are split by x into columns of equal count, one chain
# a column, and each chain snakes down its column in bands. The last flop
# drives scan_out through a buffer in place of the RTL's tie, and a chain
# never ends on a synchronizer's first stage.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 70 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

set enable_groups {}
set band [expr {round($scan_band_um * [$block getDbUnitsPerMicron])}]
set top [[$block getCoreArea] yMax]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set port 0
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 71 "no scan flop on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set per_chain [expr {int(ceil(double([llength $members]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach member $column {
      lassign $member inst x y
      set row [expr {($top - $y) / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # Where the level asks for it, the flops behind one clock net (one gate,
    # or the ungated root) follow each other, each group in snake order and
    # the groups by their mean place in it. After the tree, only the links
    # between groups then join flops whose clocks arrive apart.
    if {[info exists scan_order_by_clock_net] && $scan_order_by_clock_net} {
      set position 0
      array unset group_sum
      array unset group_count
      set clock_net {}
      foreach inst $order {
        set net [[[$inst findITerm CLK] getNet] getName]
        lappend clock_net $net
        set group_sum($net) [expr {[info exists group_sum($net)] ? $group_sum($net) + $position : $position}]
        incr group_count($net)
        incr position
      }
      set keyed {}
      set position 0
      foreach inst $order net $clock_net {
        lappend keyed [list $inst [expr {double($group_sum($net)) / $group_count($net)}] $net $position]
        incr position
      }
      set keyed [lsort -integer -index 3 $keyed]
      set keyed [lsort -index 2 $keyed]
      set order [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
    }
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [matches_any [[lindex $order $last] getName] $scan_no_chain_end]} {
      incr last -1
    }
    if {[matches_any [[lindex $order $last] getName] $scan_no_chain_end]} {
      utl::error FLW 72 "chain $port has only synchronizer stages to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    if {[info exists scan_enable_group]} {
      for {set first 0} {$first < [llength $order]} {incr first $scan_enable_group} {
        lappend enable_groups [lrange $order $first [expr {$first + $scan_enable_group - 1}]]
      }
    }

    # The ports after the top's own chains carry the partitions' chains
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 74 "no scan_in\[$port\] or scan_out\[$port\] for chain $port on $clock"
    }
    foreach net [list [$scan_in getNet] [$scan_out getNet]] {
      foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          utl::error FLW 75 "chain $port on $clock: its ports already carry a chain of [[$iterm getInst] getName]"
        }
      }
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_driver $tied
    set out_net [odb::dbNet_create $block "scan_out_net_$port"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 73 "chain $port on $clock: [llength $order] flops"
    incr port
  }
}

# Scan enable fan-out
# Where the level sets a group size, the flops of each chain take the scan
# enable in groups of that many, in chain order, each group through one
# buffer at its centre. Repair then mends a net of a few hundred loads, not
# one with every scan flop on it, whose Steiner tree it rebuilds at each
# buffer that it adds.
set enable_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set enable_port_net [[$block findBTerm $scan_enable_port] getNet]
set group_index 0
foreach group $enable_groups {
  set net [odb::dbNet_create $block scan_enable_group_$group_index]
  set buffer [odb::dbInst_create $block $enable_buffer_master scan_enable_buffer_$group_index]
  [$buffer findITerm A] connect $enable_port_net
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach inst $group {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne $enable_port_net} {
      utl::error FLW 76 "[$inst getName]/SE is not on $scan_enable_port"
    }
    $iterm disconnect
    $iterm connect $net
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr group_index
}
if {$group_index > 0} {
  utl::info FLW 77 "scan enable reaches the chains through $group_index buffers"
}
check_supply_pins

run_strict "check_setup" {
  check_setup -verbose
}

# Port buffers, where the level places them ahead of repair rather than at
# the clock tree, so that each port meets one buffer next to its pin. The
# top's scan enable port drives some 21,500 scan flops, and its repair below
# was seen to spend over 40 minutes seeding that port's slew, over its whole
# load list, again for each net that it mended.
if {$place_buffer_ports} {
  buffer_ports -inputs -outputs
}

# Timing- and routability-driven placement, from electrical repair ahead
# of it so that its own repair passes find little to do. By default the
# repair reads wires on the rough placement. A level may instead buffer its
# nets before any wire is known (place_first_repair pre_placement), where
# the repair splits each wide net into a tree by the drive of its cells,
# and the repair after placement mends the wires.
if {[info exists place_first_repair] && $place_first_repair eq "pre_placement"} {
  repair_design -pre_placement
} else {
  estimate_parasitics -placement
  repair_design
}

# Level's own placement constraints, such as fences, on the repaired netlist
if {[file exists flow/$level/global_place.tcl]} {
  source flow/$level/global_place.tcl
}

# A level may pad every cell by some sites on each side while it is spread
# (place_padding_sites), and may have the routability passes judge
# congestion by global route instead of by wire density
# (place_routability_use_grt), with the layer adjustments that its global
# route stage uses.
set place_args {}
if {[info exists place_padding_sites] && $place_padding_sites > 0} {
  lappend place_args -pad_left $place_padding_sites -pad_right $place_padding_sites
}
if {[info exists place_routability_use_grt] && $place_routability_use_grt} {
  set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $route_layer_adjustment
  if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  lappend place_args -routability_use_grt
}
# A level may keep the netlist of the timing-driven passes' repair only
# below a given overflow (place_keep_resize_below_overflow, the placer's
# default 1 keeps every pass's repair), and may leave out the routability
# passes (place_routability_driven 0).
if {[info exists place_keep_resize_below_overflow]} {
  lappend place_args -keep_resize_below_overflow $place_keep_resize_below_overflow
}
set place_modes {-timing_driven}
if {![info exists place_routability_driven] || $place_routability_driven} {
  lappend place_modes -routability_driven
}
#
# A placement that diverged ends at the placer's snapshot, above its target
# overflow, and its clumps reach detailed routing: the top's fifth pass
# reverted to an overflow of 0.193, packed the strip's centre to 88% of its
# rows and left 88,093 violations after the router's first round. The
# stage stops on it.
proc placement_divergence {log} {
  if {[regexp {GPL-0999\] Revert to iter: *([0-9]+) overflow: *([0-9.]+)} $log -> iter overflow]} {
    return "global placement diverged and reverted to iteration $iter at overflow $overflow"
  }
  if {[regexp {GPL-0998\]} $log]} {
    return "global placement diverged"
  }
  return ""
}
utl::teeStringBegin
set status [catch {
  global_placement -skip_initial_place {*}$place_modes -density $place_density {*}$place_args
} result]
set placer_log [utl::teeStringEnd]
if {$status} {
  utl::error FLW 78 "global placement: $result"
}

# Blockages that the level set for global placement alone (place_blockages)
# go before legalization, which would take a partial blockage for a hard one
if {[info exists place_blockages]} {
  foreach blockage $place_blockages {
    odb::dbBlockage_destroy $blockage
  }
}
set divergence [placement_divergence $placer_log]
if {$divergence ne ""} {
  write_db $build_dir/6_global_place_diverged.odb
  utl::error FLW 79 $divergence
}


estimate_parasitics -placement
report_stage global_place
write_db $build_dir/6_global_place.odb
