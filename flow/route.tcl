# Detailed route, antennas and fill

source [file join [file dirname [info script]] common.tcl]

open_stage_corners grt
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Route
detailed_route -output_drc $build_dir/logs/route_drc.rpt -verbose 1
set route_violations [drt::detailed_route_num_drvs]

# Antennas
# The router cures what it finds itself; what is left gets bridges and a
# second pass.
set antenna_violations [check_antennas -report_file $build_dir/logs/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/logs/route_drc.rpt -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $build_dir/logs/antenna.rpt]
}

# Fill
filler_placement $fill_masters
global_connect
check_placement

save_stage detailed

set summary [open $build_dir/detailed_summary.txt w]
puts $summary [format "route violations      %8d" $route_violations]
puts $summary [format "antenna faults        %8d" $antenna_violations]
close $summary
