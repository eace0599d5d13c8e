# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage taps
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails follow the rows on M1 and M2, and straps climb from there to the
# level's top supply layer. Each strap layer is a dict of width, pitch and
# offset in the level's settings.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer strap} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
foreach pair $core_connects {
  lassign $pair lower upper pitch
  if {$pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $pitch
  }
}

# Macro grids
# Each block master gets straps over its outline that land on its own
# supply pins and meet the core grid above.
foreach {name cells spec} $macro_grids {
  define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE \
    -halo [dict get $spec halo] -grid_over_boundary
  foreach {layer strap} [dict get $spec straps] {
    add_pdn_stripe -grid $name -layer $layer -width [dict get $strap width] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
  foreach pair [dict get $spec connects] {
    lassign $pair lower upper pitch
    if {$pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $pitch
    }
  }
}

pdngen -failed_via_report $build_dir/logs/pdn_failed_vias.rpt

# Supply pins
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pins [llength [$bpin getBoxes]]
    }
  }
  puts "$net: $pins pin shapes on $grid_pin_layers"
  if {$pins == 0} {
    fail "$net has no supply pin"
  }
}

save_stage pdn
