# Timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage stitched
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Repair
# scan_en is held at 0 by case analysis in the functional constraints, and
# repair leaves such a net unbuffered. We lift the case analysis while
# repair_design runs, so that scan_en gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Port buffers
# Every switching port gets a buffer of its own beside the pin, so the
# logic inside never sees the outside wire. buffer_ports passes over inputs
# under case analysis, so scan_en is free here and test_mode is freed too.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]

# Repair would otherwise remove a port buffer where that gains a few
# picoseconds. It may still resize them.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    set_dont_touch $net
  }
}

repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

save_stage placed
write_verilog $build_dir/placed.v

# Figures
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area_um2}]
set density [expr {100.0 * ($cell_area + $tap_area) / ($core_area_um2 - $macro_area)}]

set synthesized 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s} $line]} {
    incr synthesized
  }
}
close $netlist

set summary [open $build_dir/placed_summary.txt w]
foreach line [list \
  [format "core area        %10.1f um2" $core_area_um2] \
  [format "macro area       %10.1f um2" $macro_area] \
  [format "cell area        %10.1f um2" $cell_area] \
  [format "tap area         %10.1f um2" $tap_area] \
  [format "utilization      %10.1f %%  (cells, taps and macros over the core)" $utilization] \
  [format "density          %10.1f %%  (cells and taps over the core less macros)" $density] \
  [format "cells synthesized %9d" $synthesized] \
  [format "cells placed     %10d  (%+.1f%%)" $cells [expr {100.0 * ($cells - $synthesized) / max($synthesized, 1)}]] \
  [format "worst setup slack %9.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "total negative   %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]] {
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Reports that the router's own commands give
if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}
