# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage scan
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Placement regions
# A region holds the registers of a unit near the pins that it serves, where
# the port budget leaves too little for a wire across the die.
if {[info exists placement_regions]} {
  foreach {name box patterns} $placement_regions {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      fail "placement region $name matches no instance"
    }
    puts "placement region $name: $members instances"
  }
}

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
