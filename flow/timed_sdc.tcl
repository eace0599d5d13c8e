# One mode's constraints at one corner as the routed level is timed

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
open_stage routed $corner
set ::clock_tree_built 1

# The port budgets' reference register is chosen as the constraints are
# read, so the wires must be known by then.
apply_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc [require_file $::env(MODE_SDC)]

set out $::env(OUT)
write_sdc $out.part
set reference_count 0
set sdc [open $out.part]
foreach line [split [read $sdc] \n] {
  if {[string match "set_*put_delay*-reference_pin*" $line]} {
    incr reference_count
  }
}
close $sdc
if {$reference_count == 0} {
  fail "no port budget in $out counts from a reference register"
}
file rename -force $out.part $out
puts "wrote $out, $reference_count port delays against the mean clock arrival"
