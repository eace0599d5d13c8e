# Slice abstract for the top: the LEF, or one corner's timing view
# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)

if {$view eq "lef"} {
  open_stage routed
  # Every layer that the slice uses is closed over its whole outline, so the
  # top routes across it on M7 alone.
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit
}

if {$view ni {SS TT FF}} {
  fail "unknown view $view"
}
open_stage routed $view

# The constraints leave out the port drivers when this is set, which would
# otherwise be folded into every arc of the view. The views come from the
# routed slice with its clock tree, so the top balances its tree against the
# slice's real insertion delay.
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib

# Clock latency
# The view carries no insertion delay that the top's tree could balance, so
# the registers' mean clock arrival from the clock pin goes beside it. Like
# the view, it has no driver on the clock pin, as in the top.
set latency [open $build_dir/${design}_$view.latency w]
puts $latency [format "clk %.1f" [mean_clock_arrival clk]]
close $latency
