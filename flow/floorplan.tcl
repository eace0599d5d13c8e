# Floorplan: outline, rows, tracks, macros, blockages and pins

source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing SS

# Netlist
# Synthesis writes the hardened slice's parameters onto each of its copies,
# which the netlist reader refuses. The slice is hardened with those same
# values, so we read a copy of the netlist without them.
set netlist [require_file $::env(NETLIST)]
if {$block_abstracts ne ""} {
  set source [open $netlist]
  set text [read $source]
  close $source
  set dropped 0
  foreach lef $block_abstracts {
    set master [file rootname [file tail $lef]]
    incr dropped [regsub -all -line "^(\\s*$master)\\s+#\\(\[^;\]*?\\)\\s+(\\S+\\s*\\()" $text {\1 \2} text]
  }
  set netlist $build_dir/netlist.v
  set copy [open $netlist w]
  puts -nonewline $copy $text
  close $copy
  puts "dropped the parameters of $dropped block instances"
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source [file join $flow_dir tracks.tcl]

# Macros
# Each macro is found by its instance name and placed at the spot that the
# level's settings give it, then fixed.
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one block instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_edge_east {orientation} {
  return [expr {$orientation in {MY R180}}]
}

if {[info exists macro_columns]} {
  # Slice: columns from the west edge of the core, flush with its north edge.
  # A channel opens between two pin edges that face each other, and only a
  # narrow gap separates two backs.
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set x $core_x0
  set previous_east 0
  foreach column $macro_columns {
    lassign $column pattern orientation
    set inst [find_one $pattern]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$x > $core_x0} {
      if {$previous_east && ![pin_edge_east $orientation]} {
        set x [expr {$x + $macro_channel}]
      } else {
        set x [expr {$x + $macro_gap}]
      }
    }
    # The fakeram pins sit on M4 tracks only when the macro's origin is on
    # the 0.048 um M4 grid.
    set y [expr {floor(($core_y1 - $height) / 0.048) * 0.048}]
    place_fixed $inst [snap $x $site_width] $y $orientation
    set x [expr {[snap $x $site_width] + $width}]
    set previous_east [pin_edge_east $orientation]
    lappend placed_macros $inst
  }

  # Channels
  # Every gap wider than the halos between two macros is a channel: we cap
  # the cell density in it so that hold buffers still fit beside the pins.
  set boxes {}
  foreach inst $placed_macros {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] - y0 west_edge y1
    lassign [lindex $boxes $i] east_edge
    if {$east_edge - $west_edge > 2 * $macro_halo + 1.0} {
      set blockage [odb::dbBlockage_create $block [dbu [expr {$west_edge + $macro_halo}]] [dbu $y0] \
        [dbu [expr {$east_edge - $macro_halo}]] [dbu $y1]]
      $blockage setMaxDensity $channel_max_density
      puts [format "channel %.2f to %.2f, density at most %d%%" $west_edge $east_edge $channel_max_density]
    }
  }
}

if {[info exists slice_sites]} {
  # Top: the eight slices, each at its column and row
  foreach site $slice_sites {
    lassign $site name x y orientation
    place_fixed [find_one $name] $x $y $orientation
  }
}

# Keep-out
# Rows are cut out of it, so no rail or cell enters, and every routing layer
# up to M6 gets an obstruction over it.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] ||
        [$box xMin] >= [dbu $x1] || [$box xMax] <= [dbu $x0]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set left [$box xMin]
    set right [$box xMax]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x0] - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + int(ceil(double([dbu $x1] - $left) / $step)) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
    incr cut
  }
  return $cut
}

if {[info exists keepout]} {
  lassign $keepout x0 y0 x1 y1
  set rows [cut_rows $x0 $y0 $x1 $y1]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  puts [format "keep-out %.2f %.2f %.2f %.2f: %d rows cut, obstructions on %s" \
    $x0 $y0 $x1 $y1 $rows [join $keepout_layers ,]]
}

# Pins
# Each group gets its own stretch of edge, so the ports of one link stay
# together, and the placer orders the pins within the stretch. A port
# belongs to the first group whose pattern it matches.
set members [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set owner ""
  foreach {name patterns region} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set owner $name
        break
      }
    }
    if {$owner ne ""} {
      break
    }
  }
  if {$owner eq ""} {
    fail "port $port belongs to no pin group"
  }
  dict lappend members $owner $port
}

# Groups marked west or east share the stretch of the spine-facing edge on
# that side of the pin-free strip, in proportion to their pin counts.
proc stretch_counts {side} {
  set total 0
  foreach {name patterns region} $::pin_groups {
    if {$region eq $side} {
      incr total [llength [dict get $::members $name]]
    }
  }
  return $total
}

foreach side [array names pin_stretch] {
  set cursor($side) [lindex $pin_stretch($side) 0]
  set scale($side) 0.0
  if {[stretch_counts $side] > 0} {
    lassign $pin_stretch($side) start end
    set scale($side) [expr {($end - $start) / double([stretch_counts $side])}]
  }
}

foreach {name patterns region} $pin_groups {
  if {![dict exists $members $name]} {
    fail "pin group $name matches no port"
  }
  set names [dict get $members $name]
  if {$region in {west east}} {
    set start $cursor($region)
    set end [expr {$start + $scale($region) * [llength $names]}]
    set cursor($region) $end
    set region [format "%s:%.3f-%.3f" $pin_edge $start $end]
  }
  set_io_pin_constraint -pin_names $names -region $region -group
  puts [format "pins %-8s %4d on %s" $name [llength $names] $region]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

save_stage floorplan
