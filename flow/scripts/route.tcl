source flow/scripts/load.tcl

# Level's own options: more options for the detailed router
# (route_detailed_args), and a database with violations left that may go on
# to fill and the ECO (route_accept_violations 1), with its count reported
set route_detailed_args {}
set route_accept_violations 0
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/reports/route_maze.log \
  -verbose 1 {*}$route_detailed_args
set violations [drt::detailed_route_num_drvs]

# Antennas
# The kit's technology LEF states no antenna rules, so this check finds
# nothing and no diode is inserted. It stays so that a kit with rules stops
# the flow here.
set antenna_nets [check_antennas -report_file $build_dir/reports/route_antennas.rpt]

if {$violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  if {$route_accept_violations && $antenna_nets == 0} {
    utl::warn FLW 91 "detailed route left $violations violations and goes on, see $build_dir/reports/route_drc.rpt"
  } else {
    write_db $build_dir/10_route_failed.odb
    utl::error FLW 90 "detailed route left $violations violations and $antenna_nets antenna nets, see $build_dir/reports"
  }
}
write_db $build_dir/10_route.odb
