# Extracted timing of a routed database, at the end of the ECO stage or on
# its own: INPUT_DB=X.odb openroad flow/scripts/eco_check.tcl
if {![info exists eco_database]} {
  source flow/scripts/load.tcl
  set_false_path -setup -from [get_ports $scan_enable_port]
  set eco_database $::env(INPUT_DB)
}

# Parasitics of the database as written, then the port budgets against the
# built tree
set eco_spef [file rootname $eco_database].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_spef
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
run_strict "read_sdc after the ECO" {
  read_sdc $::env(SDC_FILE)
}
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
report_stage eco

set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 109 [format "%s: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  [file tail $eco_database] $setup_slack $hold_slack $electrical]
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
  if {[info exists eco_accept_misses] && $eco_accept_misses} {
    utl::warn FLW 111 "[file tail $eco_database] misses timing or electrical limits and goes on, see $build_dir/reports/eco_*"
  } else {
    utl::error FLW 110 "[file tail $eco_database] misses timing or electrical limits, see $build_dir/reports/eco_*"
  }
}
