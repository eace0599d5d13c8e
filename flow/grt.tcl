# Global route, timing repair on the routes

source [file join [file dirname [info script]] common.tcl]

open_stage_corners cts
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set cts_cells [llength [$block getInsts]]

# Route
# An overflow stops the flow here, with the congestion report kept.
set congestion_report $build_dir/logs/grt_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  fail "global route overflows: $message (see $congestion_report)"
}

# Repair on the routes
estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
read_constraints_again {estimate_parasitics -global_routing}

save_stage grt

# The route stops above on any overflow, so it is nil here.
set summary [open $build_dir/grt_summary.txt w]
foreach line [list \
  [format "overflow              %8d" 0] {*}[slack_lines] \
  [format "total negative setup  %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "cells added           %8d" [expr {[llength [$block getInsts]] - $cts_cells}]]] {
  puts $line
  puts $summary $line
}
close $summary
report_wire_length -summary -global_route
