# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage scan
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

global_placement -timing_driven -density $place_density

# The channels' density caps only steer global placement. We drop them now,
# so that repairs may put hold buffers there and no tap stands under a
# blockage when legality is checked.
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "dropped $dropped channel density caps"

save_stage global
