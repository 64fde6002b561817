# Partial blockages for global placement
# Each box {x0 y0 x1 y1 max_density} in um leaves the placer that share of
# its area, and global_place.tcl removes it again before legalization.
set place_blockages {}
if {[info exists place_partial_blockages]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $place_partial_blockages {
    lassign $box x0 y0 x1 y1 max_density
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $max_density
    lappend place_blockages $blockage
    utl::info FLW 122 "partial placement blockage at $x0 $y0 $x1 $y1 um, max density $max_density%"
  }
}

# Unit fences in the strip
# Each cell is given the unit of the RTL instance it came from. Flops keep
# their instance's name (u_classify.credit[3]_reg), and every other cell
# takes the unit that most of its neighbours have, over signal nets of up to
# 40 pins, until no label changes. A cell joins its unit's fence only when
# every labelled neighbour has the same unit and it drives no partition or
# macro, so the gates on a path between two units stay free to sit between
# them.
if {[llength $place_fences] == 0} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
unset -nocomplain unit_of seeded neighbours at_edge fence_cells fence_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  lappend cells $name
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    set unit_of($name) $unit
    set seeded($name) 1
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set names {}
  set reaches_block 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set reaches_block 1
    } else {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 40} {
    continue
  }
  foreach name $names {
    if {$reaches_block} {
      set at_edge($name) 1
    }
    foreach other $names {
      if {$other ne $name} {
        lappend neighbours($name) $other
      }
    }
  }
}

for {set round 0} {$round < 30} {incr round} {
  set changed 0
  foreach name $cells {
    if {[info exists seeded($name)] || ![info exists neighbours($name)]} {
      continue
    }
    unset -nocomplain unit_votes
    foreach other $neighbours($name) {
      if {[info exists unit_of($other)]} {
        incr unit_votes($unit_of($other))
      }
    }
    set best ""
    set best_votes 0
    foreach {unit count} [array get unit_votes] {
      if {$count > $best_votes || ($count == $best_votes && $unit < $best)} {
        set best $unit
        set best_votes $count
      }
    }
    if {$best ne "" && (![info exists unit_of($name)] || $unit_of($name) ne $best)} {
      set unit_of($name) $best
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Fenced cells and their area, by unit
set fenced_units {}
foreach {edge units} $place_fences {
  lappend fenced_units {*}$units
}
foreach name $cells {
  if {![info exists unit_of($name)] || [lsearch -exact $fenced_units $unit_of($name)] < 0
      || [info exists at_edge($name)]} {
    continue
  }
  set unit $unit_of($name)
  set interior 1
  if {[info exists neighbours($name)]} {
    foreach other $neighbours($name) {
      if {[info exists unit_of($other)] && $unit_of($other) ne $unit} {
        set interior 0
        break
      }
    }
  }
  if {!$interior} {
    continue
  }
  set master [[$block findInst $name] getMaster]
  lappend fence_cells($unit) $name
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set fence_area($unit) [expr {[info exists fence_area($unit)] ? $fence_area($unit) + $area : $area}]
}

# Fence boxes
# Each fence spans the strip's height from its edge of the die, as wide as
# its cells need at the fence utilization, in whole sites.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "umb_bank"} {
    set strip_bottom [[$inst getBBox] yMax]
    break
  }
}
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set strip_bottom [expr {[$core yMin] + (($strip_bottom - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set strip_height [expr {double([$core yMax] - $strip_bottom) / $dbu}]

foreach {edge units} $place_fences {
  set area 0.0
  set names {}
  foreach unit $units {
    if {![info exists fence_cells($unit)]} {
      utl::error FLW 120 "unit $unit has no cells to fence"
    }
    set area [expr {$area + $fence_area($unit)}]
    lappend names {*}$fence_cells($unit)
  }
  set width [expr {round($area / $fence_utilization / $strip_height * $dbu)}]
  set width [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
  if {$edge eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $width}]
  }
  set region [odb::dbRegion_create $block fence_$edge]
  odb::dbBox_create $region $x0 $strip_bottom $x1 [$core yMax]
  set group [odb::dbGroup_create $region fence_$edge]
  foreach name $names {
    $group addInst [$block findInst $name]
  }
  utl::info FLW 121 [format "fence %s (%s): %d cells, %.0f um2, x %.1f to %.1f um" $edge [join $units {, }] \
    [llength $names] $area [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
