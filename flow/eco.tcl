# Timing ECO on the routed database, then timing on extracted wires

source [file join [file dirname [info script]] common.tcl]

open_stage_corners detailed
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

proc worst_slack {min_max} {
  set worst 1.0
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [corner_slack [$scene name] $min_max])}]
  }
  return $worst
}

# Each net's pins, with their cells' masters and places
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repair
# Only a level that misses on its extracted wires, or whose hold falls below
# the floor that it sets, is changed. Repair then runs on those wires, and
# every net whose pins were added, moved or resized loses its wires and is
# routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_again [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing]
set eco_setup [worst_slack max]
set eco_hold [worst_slack min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" [expr {1e12 * $eco_setup}] [expr {1e12 * $eco_hold}]]
set eco_cells 0
set eco_nets 0
set detailed_summary [open [require_file $build_dir/detailed_summary.txt]]
regexp {route violations\s+(\d+)} [read $detailed_summary] match route_violations
close $detailed_summary
if {![info exists eco_hold_floor]} {
  set eco_hold_floor 0.0
}
if {$eco_setup < 0 || 1e12 * $eco_hold < $eco_hold_floor} {
  remove_fillers
  set cells_before [llength [$block getInsts]]
  set before [net_signatures $block]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin [expr {$eco_hold_floor > 0 ? $eco_hold_floor : $hold_margin}]
  detailed_placement
  set after [net_signatures $block]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr eco_nets
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/logs/eco_drc.rpt -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
  set eco_cells [expr {[llength [$block getInsts]] - $cells_before}]
  filler_placement $fill_masters
  global_connect
  check_placement
}
set antenna_violations [check_antennas -report_file $build_dir/logs/antenna.rpt]

save_stage routed
write_verilog -remove_cells $fill_masters $build_dir/routed.v

# Timing on extracted wires
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_again [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing]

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
  [format "wire length           %8.0f um" $wire_length] \
  [format "ECO setup before      %8.1f ps" [expr {1e12 * $eco_setup}]] \
  [format "ECO hold before       %8.1f ps" [expr {1e12 * $eco_hold}]] \
  [format "ECO cells added       %8d" $eco_cells] \
  [format "ECO nets rerouted     %8d" $eco_nets]] {
  puts $line
  puts $summary $line
}
close $summary
puts $wire_report
report_clock_skew -scenes SS
report_clock_skew -scenes FF -hold
report_checks -path_delay max -scene SS -group_path_count 5 -format end
report_checks -path_delay min -scene FF -group_path_count 5 -format end
