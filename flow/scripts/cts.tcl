source flow/scripts/load.tcl

# The scan enable changes only between shift and capture, so its setup is
# not repaired here (see place.tcl).
set_false_path -setup -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Each port meets one buffer next to its pin, so the outside load and slew
# stay off the port registers and clock gates. A level that asks for them
# has them from global placement on.
if {!$place_buffer_ports} {
  buffer_ports -inputs -outputs
  detailed_placement
}

# Level's own work before the tree. It may set cts_args, more options for
# the tree builder, and define level_tree_checks, which runs once the tree
# is built and the SDC read again.
set cts_args {}
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}

# Wide clock gates
# A gate with hundreds of flops needs a deep subtree, so the tree builder
# clocks it well ahead of the flops around it, and its enable loses that
# much of the cycle. A level can set cts_gate_max_sinks to split such gates:
# their flops are halved by place, along the longer side, until each group
# is no larger, and every group after the first gets its own copy of the
# gate with the same clock, enable and test enable, at the group's centre.
# A level can also set cts_gate_max_span_um, the largest width plus height
# of a group's box: a gate whose flops lie further apart is split the same
# way, since its leaves then run long wires and their flops come late.
if {![info exists cts_gate_max_sinks]} {
  set cts_gate_max_sinks 0
}
if {![info exists cts_gate_max_span_um]} {
  set cts_gate_max_span_um 0
}

proc sink_span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_sinks {iterms limit {span 0}} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  lassign [sink_span $points] width height
  set too_wide [expr {$span > 0 && [llength $iterms] > 1 && $width + $height > $span}]
  if {[llength $iterms] <= $limit && !$too_wide} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

if {$cts_gate_max_sinks > 0} {
  set span [expr {round($cts_gate_max_span_um * $dbu)}]
  set split_gates 0
  set gate_copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]]
    set groups [split_sinks $sinks $cts_gate_max_sinks $span]
    if {[llength $groups] == 1} {
      continue
    }
    place_at_centre $inst [lindex $groups 0]
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copy]
      foreach pin {CLK ENA SE} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$copy]
      $net setSigType CLOCK
      [$twin findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $twin $group
    }
    incr split_gates
    incr gate_copies $copy
  }
  check_supply_pins
  detailed_placement
  utl::info FLW 84 "$split_gates clock gates over $cts_gate_max_sinks flops or $cts_gate_max_span_um um split, $gate_copies copies added"
}

# Macro clock pins
# The tree builder gives macros a tree of their own and balances it as if
# they had no insertion delay, which clocks them well ahead of the flops.
# Their clock pins leave the net here and join the register tree below.
# A level can set cts_partition_branches to treat its partitions alike:
# each hangs on the register tree by a branch of its own, early by the
# partition's own insertion delay.
if {![info exists cts_partition_branches]} {
  set cts_partition_branches 0
}
set macro_pins [dict create]
set partition_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in $macro_masters} {
        dict lappend macro_pins [$net getName] $iterm
        $iterm disconnect
      } elseif {$cts_partition_branches && $master in $partition_masters} {
        lappend partition_pins [list [$net getName] $iterm]
        $iterm disconnect
      }
    }
  }
}

# Own trunk
# A level can set cts_trunk_clock to drive that clock from its port through
# a trunk of its own: a one-dimensional H-tree of cts_trunk_levels levels
# along the core's width, so that every tap sees the same buffers and wires.
# The flops go to their nearest tap and the tree builder finishes each tap.
# The clock gates go to feeders instead, which the tap's parent drives one
# stage early, because a gate and the tree below it take about as long as
# the builder's subtree takes to a tap's own flops.
if {![info exists cts_trunk_clock]} {
  set cts_trunk_clock ""
}
if {![info exists cts_macro_reach_um]} {
  set cts_macro_reach_um 0
}
if {![info exists cts_partition_reach_um]} {
  set cts_partition_reach_um 120
}

proc trunk_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

proc centre_of {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

proc build_trunk {port_name} {
  global block db cts_trunk_levels cts_trunk_buffer cts_gate_feeder cts_gate_feeder_sinks \
    cts_gate_feeders_per_driver
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $cts_trunk_buffer]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]

  # Sinks leave the port net
  set sinks {}
  set y_sum 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x]
      incr y_sum $y
      $iterm disconnect
    }
  }
  set core [$block getCoreArea]
  set x_low [$core xMin]
  set width [expr {[$core dx]}]
  set line_y [expr {$y_sum / [llength $sinks]}]

  # Root just inside the port, repeaters halfway to the quarter points
  set port_y [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] yMin]
  set root [trunk_buffer trunk_root $master [expr {$x_low + $width / 2}] [expr {$port_y - 8 * $dbu}] $port_net]
  set nets {}
  foreach i {0 1} {
    set x [expr {$x_low + (2 * $i + 1) * $width / 4.0}]
    set repeater [trunk_buffer trunk_repeater_$i $master [expr {($x + $x_low + $width / 2.0) / 2}] $line_y $root]
    lappend nets [trunk_buffer trunk_1_$i $master $x $line_y $repeater]
  }
  for {set level 2} {$level <= $cts_trunk_levels} {incr level} {
    set count [expr {1 << $level}]
    set parents $nets
    set nets {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x_low + (2 * $i + 1) * $width / (2.0 * $count)}]
      lappend nets [trunk_buffer trunk_${level}_$i $master $x $line_y [lindex $parents [expr {$i / 2}]]]
    }
  }

  # Flops to their nearest tap, clock gates to feeders
  set tap_count [llength $nets]
  set gates [dict create]
  foreach entry $sinks {
    lassign $entry iterm x
    set tap [expr {min($tap_count - 1, max(0, int(($x - $x_low) * $tap_count / double($width))))}]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gates $tap $iterm
    } else {
      $iterm connect [lindex $nets $tap]
    }
  }

  # Gate feeders
  # Each feeder drives a group of nearby gates, and each feeder driver, a
  # sibling of the tap, drives a few feeders from the tap's parent net.
  set feeder_master [$db findMaster $cts_gate_feeder]
  set feeders 0
  set drivers 0
  dict for {tap pins} $gates {
    set parent [[[$block findInst trunk_${cts_trunk_levels}_$tap] findITerm A] getNet]
    set groups [split_sinks $pins $cts_gate_feeder_sinks]
    set chunks [expr {([llength $groups] + $cts_gate_feeders_per_driver - 1) / $cts_gate_feeders_per_driver}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set first [expr {$chunk * [llength $groups] / $chunks}]
      set last [expr {($chunk + 1) * [llength $groups] / $chunks - 1}]
      set centres [lmap group [lrange $groups $first $last] {centre_of $group}]
      set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
      set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
      set driver [trunk_buffer trunk_gates_${tap}_$chunk $master $x $y $parent]
      incr drivers
      foreach group [lrange $groups $first $last] centre $centres {
        set feeder [trunk_buffer trunk_feeder_$feeders $feeder_master {*}$centre $driver]
        foreach iterm $group {
          $iterm connect $feeder
        }
        incr feeders
      }
    }
  }

  check_supply_pins
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  set gate_count [tcl::mathop::+ 0 {*}[lmap pins [dict values $gates] {llength $pins}]]
  utl::info FLW 88 [format "trunk of %s: %d taps on a line at %.1f um, %d gates on %d feeders from %d drivers" \
    $port_name $tap_count [expr {$line_y / double($dbu)}] $gate_count $feeders $drivers]
  return [lmap net $nets {$net getName}]
}

# Small gates
# A gate with only a few flops needs no tree below it. A level can set
# cts_gate_direct_max_sinks: a gate with at most that many loads then
# drives them itself, as cts_gate_direct_cell, and is left out of the tree
# builder's nets, which would otherwise give it a buffer of its own.
if {![info exists cts_gate_direct_max_sinks]} {
  set cts_gate_direct_max_sinks 0
}
if {$cts_gate_direct_max_sinks > 0} {
  set direct_master [$db findMaster $cts_gate_direct_cell]
  if {$direct_master eq "NULL"} {
    utl::error FLW 145 "cts_gate_direct_cell $cts_gate_direct_cell is not in the libraries"
  }
}

set tree_nets {}
set direct_gates 0
if {$cts_trunk_clock ne ""} {
  set tree_nets [build_trunk $cts_trunk_clock]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        set loads [expr {[llength [$gated getITerms]] - 1}]
        if {$loads <= $cts_gate_direct_max_sinks} {
          $inst swapMaster $direct_master
          incr direct_gates
          continue
        }
        lappend tree_nets [$gated getName]
      }
    }
  }
  if {$cts_gate_direct_max_sinks > 0} {
    utl::info FLW 146 "$direct_gates clock gates of at most $cts_gate_direct_max_sinks loads drive them directly as $cts_gate_direct_cell"
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] ne $cts_trunk_clock} {
        lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
      }
    }
  }
}

# With a trunk the builder works only on the listed nets, and it does not
# repair them: its repair buffered the trunk's two halves unequally (24 ps
# apart), and a trunk kept from it with dont_touch stops it (RSZ-3006).
if {$cts_trunk_clock eq ""} {
  clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$cts_args
} else {
  clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -clk_nets [join $tree_nets " "] \
    {*}$cts_args
}

# Trunk groups
# The tree builder balances each tap and each gated net on its own, so a tap
# with a few flops, or a feeder whose gates have shallow trees, comes early.
# Each tap's flops and each feeder's gated flops form a group, and every
# group gets delay buffers ahead of it until its mean arrival is within half
# a buffer of the latest group's. Flops behind two gates are not counted.
proc flops_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[flops_below $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc trunk_groups {} {
  global block cts_trunk_levels
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^trunk_${cts_trunk_levels}_\[0-9\]+\$" $name]} {
      set output [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
      }]
      set flops [flops_below $output]
    } elseif {[string match trunk_feeder_* $name]} {
      set output [[$inst findITerm Y] getNet]
      set loads [list [get_pins $name/A]]
      set flops {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend flops {*}[flops_below [[[$iterm getInst] findITerm GCLK] getNet]]
        }
      }
    } else {
      continue
    }
    if {[llength $flops] > 0} {
      lappend groups [list $name $loads $flops]
    }
  }
  return $groups
}

proc group_means {groups} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach group $groups {
    lassign $group name loads flops
    set arrivals {}
    foreach pin $flops {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        utl::error FLW 93 "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc balance_trunk_groups {} {
  global cts_trunk_pad_buffer cts_trunk_pad_step_ps
  set groups [trunk_groups]
  set means [group_means $groups]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set step $cts_trunk_pad_step_ps
  set pads [dict create]
  set count 0
  foreach round {1 2 3} {
    set changed [dict create]
    foreach group $groups {
      lassign $group name loads flops
      set change [expr {int(round(($target - [dict get $means $name]) / $step))}]
      if {$change > 0} {
        for {set k 0} {$k < $change} {incr k} {
          insert_buffer -buffer_cell $cts_trunk_pad_buffer -load_pins $loads -buffer_name trunk_pad_${count}_ \
            -net_name trunk_pad_net_${count}_
          dict lappend pads $name [get_full_name [lindex [get_cells trunk_pad_${count}_*] 0]]
          incr count
        }
        dict set changed $name $change
      } elseif {$change < 0 && [dict exists $pads $name]} {
        set own [dict get $pads $name]
        set change [expr {max($change, -[llength $own])}]
        remove_buffers {*}[lrange $own end-[expr {-$change - 1}] end]
        dict set pads $name [lrange $own 0 end-[expr {-$change}]]
        dict set changed $name $change
      }
    }
    if {[dict size $changed] == 0} {
      break
    }
    estimate_parasitics -placement
    set before $means
    set means [group_means $groups]
    set steps [lmap {name change} $changed {expr {([dict get $means $name] - [dict get $before $name]) / $change}}]
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
  set values [lsort -real [dict values $means]]
  utl::info FLW 89 [format "%d trunk groups padded by %d buffers of %.1f ps: means %.1f to %.1f ps for %.1f ps" \
    [llength $groups] [tcl::mathop::+ 0 {*}[lmap {name own} $pads {llength $own}]] $step \
    [lindex $values 0] [lindex $values end] $target]
  check_supply_pins
  detailed_placement
}

if {$cts_trunk_clock ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_trunk_groups
}

# Trunk wires
# A level may give the trunk's nets above its taps a rule of their own
# (cts_trunk_ndr, the options of create_ndr), so that a detour in routing
# costs them less delay.
if {$cts_trunk_clock ne "" && [info exists cts_trunk_ndr]} {
  create_ndr -name trunk {*}$cts_trunk_ndr
  set ruled 0
  foreach net [$block getNets] {
    if {[regexp "^trunk_(root|repeater_\[0-9\]+|\[1-9\]\[0-9\]*_\[0-9\]+)_net\$" [$net getName] -> level]} {
      if {[regexp "^${cts_trunk_levels}_" $level]} {
        continue
      }
      assign_ndr -ndr trunk -net [$net getName]
      incr ruled
    }
  }
  utl::info FLW 94 "trunk rule on $ruled nets"
}

# Whether a net is driven by an input port, through buffers only
proc from_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Clock gates enabled from a port
# The port's enable arrives 0.70 ns into the cycle, and a gate is clocked
# about 130 ps ahead of its own flops, so the gate's setup comes out some
# 20 ps short. Such a gate takes the fastest Vt, for its shorter setup, and
# a buffer ahead of its clock pin, which delays the gate and its flops
# together within the port registers' skew allowance.
set fastest_vt [string map {VT {}} [lindex $place_vts end]]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![from_port [[$inst findITerm ENA] getNet]]} {
    continue
  }
  set fast_master [$db findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$fastest_vt]]
  if {$fast_master eq "NULL"} {
    utl::error FLW 83 "no $fastest_vt twin of [[$inst getMaster] getName]"
  }
  $inst swapMaster $fast_master
  insert_buffer -buffer_cell $cts_gate_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
  incr delayed
}
utl::info FLW 82 "$delayed clock gates enabled from ports, each in $fastest_vt Vt and clocked through a $cts_gate_delay_buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rising arrival at a pin, in ps. The registers and macros take the
# rising edge; the latest of both edges is the falling one behind the tree's
# inverting stages, which hung the macros some 40 ps late.
proc arrival_ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latest arrival at the registers' or the macros' clock pins. A level
# with a second clock names the one that its macros and partitions share in
# cts_balance_clock, so that the other clock's registers, which no path
# times against these, stay out of the mean.
proc mean_sink_arrival_ps {kind} {
  global macro_masters
  sta::worst_slack_cmd max
  set arrivals {}
  if {[info exists ::cts_balance_clock]} {
    set sinks [all_registers -clock $::cts_balance_clock -clock_pins]
  } else {
    set sinks [all_registers -clock_pins]
  }
  foreach pin $sinks {
    set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
    if {$is_macro == ($kind eq "macro")} {
      set arrival [arrival_ps $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return [mean $arrivals]
}

# Nets of the tree that no clock gate passes, with their arrival
proc ungated_nets {root} {
  set found [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        # The tree's dummy loads are buffers whose output drives nothing
        if {$output eq "NULL"} {
          continue
        }
        dict set found $output [arrival_ps [get_pins [$inst getName]/Y]]
        lappend queue $output
      }
    }
  }
  return $found
}

# Place of a net's driver
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return ""
}

# The net whose arrival comes nearest the given time
proc nearest_net {nets time} {
  set best ""
  dict for {net arrival} $nets {
    if {$best eq "" || abs($arrival - $time) < abs([dict get $nets $best] - $time)} {
      set best $net
    }
  }
  return $best
}

# The net that arrives latest but no later than the given time, or the
# earliest one if all come later
proc latest_net_by {nets time} {
  set best ""
  dict for {net arrival} $nets {
    if {$arrival <= $time && ($best eq "" || $arrival > [dict get $nets $best])} {
      set best $net
    }
  }
  if {$best eq ""} {
    set best [nearest_net $nets $time]
  }
  return $best
}

# Pad buffers ahead of a branch's driver (input pin name), while the
# branch's arrival (measure, a command) is more than half a pad early and a
# pad brings it nearer the target
proc pad_branch {input measure target prefix limit} {
  global cts_trunk_pad_buffer cts_trunk_pad_step_ps
  set pads 0
  while {$pads < $limit} {
    set before [{*}$measure]
    if {$before > $target - $cts_trunk_pad_step_ps / 2.0} {
      break
    }
    insert_buffer -buffer_cell $cts_trunk_pad_buffer -load_pins [get_pins $input] \
      -buffer_name ${prefix}_$pads -net_name ${prefix}_net_$pads
    incr pads
    check_supply_pins
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {[{*}$measure] - $target > $target - $before} {
      remove_buffers [get_full_name [lindex [get_cells ${prefix}_[expr {$pads - 1}]*] 0]]
      incr pads -1
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      break
    }
  }
  return $pads
}

# Macro clock branches
# Each macro gets a buffer at its clock pin, and one driver at the middle of
# the macros feeds them. The driver taps the ungated tree where the branch
# brings the macros to the registers' mean arrival, less a lead that eases
# the macros' 50 ps hold.
set register_arrival [mean_sink_arrival_ps register]
if {![info exists cts_branch_pad_limit]} {
  set cts_branch_pad_limit 0
}
set index 0
dict for {root_name pins} $macro_pins {
  set root [$block findNet $root_name]
  set candidates [ungated_nets $root]
  if {$cts_macro_reach_um > 0} {
    lassign [centre_of $pins] centre_x centre_y
    set near [dict create]
    dict for {net arrival} $candidates {
      set xy [driver_xy $net]
      if {$xy ne "" && abs([lindex $xy 0] - $centre_x) + abs([lindex $xy 1] - $centre_y) < $cts_macro_reach_um * $dbu} {
        dict set near $net $arrival
      }
    }
    set candidates $near
  }
  if {[dict size $candidates] == 0} {
    utl::error FLW 80 "no buffered net on the tree of $root_name to hang its macros on"
  }

  set branch [odb::dbNet_create $block macro_clock_$index]
  $branch setSigType CLOCK
  set driver [odb::dbInst_create $block [$db findMaster $cts_root_buffer] macro_clock_driver_$index]
  [$driver findITerm Y] connect $branch
  set x_sum 0
  set y_sum 0
  set leaf 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster $cts_macro_buffer] macro_clock_buffer_${index}_$leaf]
    set leaf_net [odb::dbNet_create $block macro_clock_${index}_$leaf]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr x_sum $x
    incr y_sum $y
    incr leaf
  }
  $driver setLocation [expr {$x_sum / $leaf}] [expr {$y_sum / $leaf}]
  $driver setPlacementStatus PLACED

  # First tap from a guess of no branch delay, then one correction by the
  # branch delay that the first tap shows
  set target [expr {$register_arrival - $cts_macro_lead_ps}]
  set tap [nearest_net $candidates $target]
  [$driver findITerm A] connect $tap
  check_supply_pins
  detailed_placement
  estimate_parasitics -placement
  set branch_delay [expr {[mean_sink_arrival_ps macro] - [dict get $candidates $tap]}]
  if {$cts_branch_pad_limit > 0} {
    set tap [latest_net_by $candidates [expr {$target - $branch_delay}]]
  } else {
    set tap [nearest_net $candidates [expr {$target - $branch_delay}]]
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $tap
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # A level that sets cts_branch_pad_limit has its branches take the latest
  # tap that is not late, and pad buffers make up the rest, since the taps
  # lie some 30 to 60 ps apart. On the top's fifth pass the nearest tap hung
  # the SRAMs 48 ps after the registers, and their inputs missed hold by up
  # to 62 ps before repair.
  set pads [pad_branch macro_clock_driver_$index/A {mean_sink_arrival_ps macro} $target macro_pad_$index \
    $cts_branch_pad_limit]
  utl::info FLW 81 [format "%d macros on %s and %d pads: branch %.1f ps, macros at %.1f ps, registers at %.1f ps" \
    $leaf [$tap getName] $pads $branch_delay [mean_sink_arrival_ps macro] $register_arrival]
  incr index
}

# Partition clock branches
# A partition's flops sit between its shortest and longest clock tree paths
# (the view's min and max clock tree paths at SS, 170 and 220 ps for the
# bank) behind its clock pin. Each pin gets a buffer beside it, fed from the
# ungated net, among those driven within reach of the pin, whose arrival
# brings the middle of the partition's flops to the registers' mean. On the
# sixth pass the pins were aimed so that the partition's latest flop met
# that mean, at 143 ps, which the end partitions' pins could not reach
# (190 to 196 ps on their nearest taps): their flops came 50 ps after the
# top's, and the centre ones', at 129 ps, up to 45 ps before.
proc partition_latency_ps {master} {
  set text [read [set handle [open [macro_view $master lib slow]]]]
  close $handle
  set paths {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> latency]} {
      utl::error FLW 86 "no ${kind}_clock_tree_path in the slow view of $master"
    }
    lappend paths $latency
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

set branch_reach_um $cts_partition_reach_um
set index 0
foreach entry $partition_pins {
  lassign $entry root_name iterm
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {$register_arrival - [partition_latency_ps $master]}]

  set candidates [ungated_nets [$block findNet $root_name]]
  set near [dict create]
  dict for {net arrival} $candidates {
    set xy [driver_xy $net]
    if {$xy ne "" && abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y) < $branch_reach_um * $dbu} {
      dict set near $net $arrival
    }
  }
  if {[dict size $near] == 0} {
    utl::error FLW 87 "no buffered net of $root_name drives within $branch_reach_um um of [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] partition_clock_buffer_$index]
  set leaf_net [odb::dbNet_create $block partition_clock_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $pin_x [expr {$pin_y + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  set tap [nearest_net $near $target]
  [$buffer findITerm A] connect $tap
  check_supply_pins
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin_arrival [arrival_ps [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  set branch_delay [expr {$pin_arrival - [dict get $near $tap]}]
  if {$cts_branch_pad_limit > 0} {
    set tap [latest_net_by $near [expr {$target - $branch_delay}]]
  } else {
    set tap [nearest_net $near [expr {$target - $branch_delay}]]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set pads [pad_branch partition_clock_buffer_$index/A [list arrival_ps $pin] $target partition_pad_$index \
    $cts_branch_pad_limit]
  utl::info FLW 85 [format "%s on %s and %d pads: branch %.1f ps, pin at %.1f ps for %.1f ps" [$inst getName] \
    [$tap getName] $pads $branch_delay [arrival_ps $pin] $target]
  incr index
}

# Port budgets against the built tree
# The SDC measures the registers' mean arrival once the tree is built, so it
# is read again before any repair.
set ::clock_tree_built 1
run_strict "read_sdc after the tree" {
  read_sdc $::env(SDC_FILE)
}
estimate_parasitics -placement

if {[info procs level_tree_checks] ne ""} {
  level_tree_checks
}

# The built tree, before any repair, so that repair can be tried again
# without building the tree anew
write_db $build_dir/8_cts_tree.odb

# Repair with propagated clocks. A level may add options to the setup
# repair in tree_setup_repair_args.
if {![info exists tree_setup_repair_args]} {
  set tree_setup_repair_args {}
}
repair_design
report_tns -digits 1
report_wns -digits 1
repair_timing -setup -setup_margin $tree_setup_margin_ps {*}$tree_setup_repair_args
# Scan chains were ordered before the tree, so many links join flops of
# different clock gates, and their hold needs more buffers than the default
# fifth of the instance count.
repair_timing -hold -hold_margin $tree_hold_margin_ps -max_buffer_percent 40
detailed_placement

# Checks
check_supply_pins
run_strict "check_placement" {
  check_placement -verbose -report_file_name $build_dir/reports/cts_legality.rpt
}

estimate_parasitics -placement
report_stage cts
sta::redirect_file_begin $build_dir/reports/cts_clock.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
sta::redirect_file_end
write_db $build_dir/8_cts.odb
