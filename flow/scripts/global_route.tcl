source flow/scripts/load.tcl

# The scan enable changes only between shift and capture, so its setup is
# not repaired here (see place.tcl).
set_false_path -setup -from [get_ports $scan_enable_port]

# Routing resources
# A level may set its own adjustment for each layer in route_layer_adjustments
# in its global_route.tcl, and more options for every global route in
# route_global_args.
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
pin_access
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose {*}$route_global_args

# Port budgets against the built tree, measured on routed wires
estimate_parasitics -global_routing
set ::clock_tree_built 1
run_strict "read_sdc after the tree" {
  read_sdc $::env(SDC_FILE)
}
estimate_parasitics -global_routing

# Repair on routed wires. A level may leave it to the tree's repair before
# and the ECO after (route_repair 0), since with global route parasitics
# every buffer that repair adds routes the changed nets again, overflow
# rounds included.
if {![info exists route_repair]} {
  set route_repair 1
}
if {$route_repair} {
  repair_design
  global_route -start_incremental {*}$route_global_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_design.rpt \
    {*}$route_global_args

  # Setup at the slow corner, then hold at the fast one. A level may add
  # options to the setup repair in route_setup_repair_args.
  if {![info exists route_setup_repair_args]} {
    set route_setup_repair_args {}
  }
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $tree_setup_margin_ps {*}$route_setup_repair_args
  repair_timing -hold -hold_margin $tree_hold_margin_ps -max_buffer_percent 40
  global_route -start_incremental {*}$route_global_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_timing.rpt \
    {*}$route_global_args
}

# Checks
check_supply_pins
run_strict "check_placement" {
  check_placement -verbose -report_file_name $build_dir/reports/global_route_legality.rpt
}

estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/9_global_route.odb
