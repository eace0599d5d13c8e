# Detailed route, antennas, fill and timing on extracted wires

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

save_stage routed
write_verilog -remove_cells $fill_masters $build_dir/routed.v

# Timing on extracted wires
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

with_output_to_variable wire_report {report_wire_length -summary -detailed_route}
set wire_length 0.0
foreach {match length} [regexp -all -inline {\s([0-9.]+)um} $wire_report] {
  set wire_length [expr {$wire_length + $length}]
}

set summary [open $build_dir/routed_summary.txt w]
foreach line [list {*}[slack_lines] \
  [format "total negative setup  %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "total negative hold   %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]] \
  [format "route violations      %8d" $route_violations] \
  [format "antenna faults        %8d" $antenna_violations] \
  [format "wire length           %8.0f um" $wire_length]] {
  puts $line
  puts $summary $line
}
close $summary
puts $wire_report
report_clock_skew -scenes SS
report_clock_skew -scenes FF -hold
report_checks -path_delay max -scene SS -group_path_count 5 -format end
report_checks -path_delay min -scene FF -group_path_count 5 -format end
