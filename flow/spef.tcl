# Extracted parasitics of a routed level, for flat timing at the top

source [file join [file dirname [info script]] common.tcl]

read_physical
read_db [require_file $build_dir/routed.odb]

if {![file exists $build_dir/routed.v]} {
  write_verilog -remove_cells $fill_masters $build_dir/routed.v
}

# The database is not saved again, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef.part
file rename -force $build_dir/routed.spef.part $build_dir/routed.spef
