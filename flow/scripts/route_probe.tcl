source flow/scripts/load.tcl

# Global route of a placed database, to judge a floorplan or placement
# before the clock tree is built. It uses the global route stage's layer
# adjustments and options, writes nothing back, and reports overflow by
# layer and by 25 x 15 um bins of the core. Timing is left to the place
# stage, since the probe does not set the stages' false path from the scan
# enable, whose paths then read some -8 ns.
set route_global_args {}
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $route_layer_adjustment
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set report $build_dir/reports/route_probe_congestion.rpt
pin_access
global_route -congestion_report_file $report -verbose {*}$route_global_args

# Overflow by bin
set bins [dict create]
set total 0
set in [open $report]
set overflow 0
while {[gets $in line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    continue
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
    set key [format "%d %d" [expr {int($x / 25) * 25}] [expr {int($y / 15) * 15}]]
    dict incr bins $key $overflow
    incr total $overflow
  }
}
close $in
utl::info FLW 140 "route probe: $total overflow in the congestion report"
foreach key [lsort -dictionary [dict keys $bins]] {
  utl::info FLW 141 [format "route probe bin x %s y %s: %d" {*}$key [dict get $bins $key]]
}

