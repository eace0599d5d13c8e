# Floorplan and scan targets of a placed level
#
# We read the level's DEF and flow settings in OpenROAD and hold them to the
# targets of the specification: the slice's utilization, the outline, the
# keep-out, the pin sides, the macro and slice orientations, the routing
# layers and the scan chains. Each item prints one PASS or FAIL line, and
# any FAIL, or anything that cannot be read, ends with a non-zero exit.
# Legality, design rules and timing are left to sign-off.
#
# The make target for the check also feeds it a copy of the top's DEF in
# which fill_data[0] has been moved to the east edge, and expects a FAIL.

set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(PLATFORM_DIR)
set scripts_dir [file dirname [info script]]
set flow_dir [file join [file dirname $scripts_dir] flow]

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL input: $message"
  exit 1
}

# Settings and layout
if {[catch {
  source [file join $flow_dir unit_plan.tcl]
  source [file join $flow_dir $level config.tcl]
} message]} {
  stop "flow settings of $level: $message"
}
foreach path [list $def_file $platform_dir/lef/asap7_tech_1x_201209.lef] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $sram_masters {
  read_lef $platform_dir/lef/$name.lef
}
foreach path $block_abstracts {
  if {![file readable $path]} {
    stop "missing $path"
  }
  read_lef $path
}
if {[catch {read_def $def_file} message]} {
  stop "DEF $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def_file"
}
set unit [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Pins
# The side of the die that each signal pin touches, and its layers
proc pin_sides {} {
  lassign [box_um [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
  set sides [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side none
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        lappend layers [[$box getTechLayer] getName]
        if {abs($x0 - $dx0) < 0.01} {
          set side west
        } elseif {abs($x1 - $dx1) < 0.01} {
          set side east
        } elseif {abs($y0 - $dy0) < 0.01} {
          set side south
        } elseif {abs($y1 - $dy1) < 0.01} {
          set side north
        }
        set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    if {$layers eq ""} {
      set side unplaced
      set centre {0 0}
    }
    dict set sides [$bterm getName] [list $side $layers $centre]
  }
  return $sides
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Scan chains
# We walk each chain back from its scan output: through buffers and
# inverters, from a scan flop's QN to its SI, from a lockup latch's Q to
# its D, and from a block's scan_out[k] to its scan_in[k], until we reach
# the scan input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      return none
    }
  }
  return none
}

# Returns {flops blocks domains error}, blocks in chain order
proc trace_chain {index} {
  set block [ord::get_db_block]
  set out [$block findBTerm scan_out\[$index\]]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return [list {} {} {} "no scan_out\[$index\]"]
  }
  set net [$out getNet]
  set flops {}
  set blocks {}
  set domains {}
  for {set step 0} {$step < 200000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return [list [lreverse $flops] [lreverse $blocks] [lsort -unique $domains] ""]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $flops $blocks $domains "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin - k]} {
        return [list $flops $blocks $domains "chain reaches [$inst getName]/$pin"]
      }
      lappend blocks [list [$inst getName] $k]
      lappend domains [clock_root [[$inst findITerm clk] getNet]]
      set net [[$inst findITerm scan_in\[$k\]] getNet]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      lappend flops $inst
      lappend domains [clock_root [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* [$master getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      return [list $flops $blocks $domains "chain reaches [$inst getName]/$pin"]
    }
    if {$net eq "NULL"} {
      return [list $flops $blocks $domains "open input in the chain"]
    }
  }
  return [list $flops $blocks $domains "no end after 200000 steps"]
}

proc check_routing_layers {top_signal supply_layers} {
  global max_routing_layer
  verdict routing_setting [expr {$max_routing_layer eq $top_signal}] \
    "flow routes signals up to $max_routing_layer, target $top_signal"
  set high {}
  dict for {name entry} [pin_sides] {
    foreach layer [lindex $entry 1] {
      if {[layer_number $layer] > [layer_number $top_signal]} {
        lappend high $name
      }
    }
  }
  verdict signal_pin_layers [expr {$high eq ""}] \
    "[llength $high] signal pins above $top_signal [lrange $high 0 3]"
  foreach net {VDD VSS} {
    set layers [dict create]
    set db_net [[ord::get_db_block] findNet $net]
    if {$db_net eq "NULL"} {
      verdict supply_$net 0 "no $net net"
      continue
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set layers [lsort [dict keys $layers]]
    set missing {}
    foreach layer $supply_layers {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    verdict supply_$net [expr {$missing eq ""}] "grid on [join $layers ,], needs [join $supply_layers ,]"
  }
}

proc check_scan {chains} {
  set block [ord::get_db_block]
  set all_flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr all_flops
    } elseif {[regexp {^DFFHQ} $name]} {
      lappend plain [$inst getName]
    }
  }
  verdict scan_swap [expr {$plain eq ""}] "[llength $plain] plain flops left out of scan [lrange $plain 0 2]"

  set seen [dict create]
  set counts {}
  dict for {index spec} $chains {
    lassign $spec domain blocks_wanted
    lassign [trace_chain $index] flops blocks domains error
    if {$error ne ""} {
      verdict scan_chain_$index 0 $error
      continue
    }
    foreach inst $flops {
      dict incr seen $inst
    }
    set order {}
    foreach entry $blocks {
      lassign $entry name k
      lappend order $name
      if {$k != $index} {
        set error "passes chain $k of $name"
      }
    }
    if {$order ne $blocks_wanted} {
      set error "passes blocks $order, wants $blocks_wanted"
    }
    if {$domains ne [list $domain]} {
      append error " clocks $domains, wants $domain"
    }
    verdict scan_chain_$index [expr {$error eq ""}] \
      [string trim "[llength $flops] own flops, [llength $blocks] blocks, $domain $error"]
    if {$domain eq "clk"} {
      lappend counts [llength $flops]
    }
  }
  set twice 0
  dict for {inst times} $seen {
    if {$times > 1} {
      incr twice
    }
  }
  verdict scan_coverage [expr {[dict size $seen] == $all_flops && $twice == 0}] \
    "[dict size $seen] of $all_flops scan flops in chains, $twice in more than one"
  if {$counts ne ""} {
    set least [tcl::mathfunc::min {*}$counts]
    set most [tcl::mathfunc::max {*}$counts]
    verdict scan_balance [expr {$most - $least <= max(2, 0.02 * $most)}] \
      "core chains hold $least to $most own flops"
  }
}

# Slice
if {$level eq "attn_slice"} {
  set core [box_um [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set used 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set used [expr {$used + [area $inst]}]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {100.0 * $used / $core_area}]
  verdict utilization [expr {abs($utilization - 62.0) <= 3.0}] \
    [format "%.1f%% of the core, target 62 +-3" $utilization]

  # Macros stand at one end with their pin edges on open channels
  set boxes {}
  foreach inst $macros {
    lappend boxes [box_um [$inst getBBox]]
  }
  set west [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set east [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  verdict macros_at_end [expr {[llength $macros] == 5 && (abs($west - $cx0) < 0.1 || abs($east - $cx1) < 0.1)
    && $east - $west < 0.7 * ($cx1 - $cx0)}] \
    [format "%d macros from x %.2f to %.2f of core %.2f to %.2f" [llength $macros] $west $east $cx0 $cx1]
  foreach inst $macros {
    set orient [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$orient in {R0 MX}} {
      set facing [list [expr {$x0 - 10.0}] $y0 $x0 $y1]
    } else {
      set facing [list $x1 $y0 [expr {$x1 + 10.0}] $y1]
    }
    set clear [expr {[lindex $facing 0] >= $cx0 - 0.01 && [lindex $facing 2] <= $cx1 + 0.01}]
    foreach other $macros {
      if {$other ne $inst && [overlaps $facing [box_um [$other getBBox]]]} {
        set clear 0
      }
    }
    verdict macro_orientation_[$inst getName] $clear "$orient, pin edge faces 10 um of open rows"
  }

  # Pins on the spine-facing edge, out of the strip that faces the keep-out
  set strip_start [expr {$top_width / 3.0 - 20.0 - [column_x 1]}]
  set strip_end [expr {$strip_start + 40.0}]
  set off_edge {}
  set in_strip {}
  dict for {name entry} [pin_sides] {
    lassign $entry side layers centre
    if {$side ne "south"} {
      lappend off_edge $name
    }
    set x [lindex $centre 0]
    if {$x > $strip_start && $x < $strip_end} {
      lappend in_strip $name
    }
  }
  verdict pin_side [expr {$off_edge eq ""}] "[llength $off_edge] pins off the spine-facing south edge [lrange $off_edge 0 3]"
  verdict pin_strip [expr {$in_strip eq ""}] \
    [format "%d pins within x %.1f to %.1f, which faces the keep-out in column 1" [llength $in_strip] $strip_start $strip_end]

  check_routing_layers M6 {M1 M5 M6}
  set bad_supply {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            lappend bad_supply [$bterm getName]
          }
        }
      }
    }
  }
  verdict supply_pins [expr {$bad_supply eq "" && [$block findBTerm VDD] ne "NULL"}] "supply pins on M6 only"

  set chains [dict create]
  for {set i 0} {$i < 8} {incr i} {
    dict set chains $i {clk {}}
  }
  check_scan $chains
}

# Top
if {$level eq "yorkton_attn"} {
  lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
  set width [expr {$dx1 - $dx0}]
  set height [expr {$dy1 - $dy0}]
  set ratio [expr {$width / $height}]
  verdict outline_ratio [expr {abs($ratio / 2.5 - 1) <= 0.02}] \
    [format "%.2f x %.2f um, ratio %.3f, target 2.5 +-2%%" $width $height $ratio]

  # Keep-out
  set keepout_box [list [expr {$width / 3 - 20}] [expr {$height / 2 - 20}] [expr {$width / 3 + 20}] [expr {$height / 2 + 20}]]
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
      lassign $keepout_box kx0 ky0 kx1 ky1
      if {$x0 <= $kx0 + 0.5 && $y0 <= $ky0 + 0.5 && $x1 >= $kx1 - 0.5 && $y1 >= $ky1 - 0.5} {
        set hard 1
      }
    }
  }
  verdict keepout_placement $hard [format "hard blockage over %.1f %.1f %.1f %.1f" {*}$keepout_box]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout_box]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keepout_cells [expr {$intruders eq ""}] "[llength $intruders] cells inside [lrange $intruders 0 3]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
    lassign $keepout_box kx0 ky0 kx1 ky1
    if {$x0 <= $kx0 + 0.5 && $y0 <= $ky0 + 0.5 && $x1 >= $kx1 - 0.5 && $y1 >= $ky1 - 0.5} {
      lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  verdict keepout_routing [expr {$missing eq ""}] "routing blockages on [join [lsort -unique $covered] ,], missing [join $missing ,]"

  # Slices face the spine
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "attn_slice"} {
      lappend slices $inst
    }
  }
  verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"
  foreach inst $slices {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set north [expr {($y0 + $y1) / 2 > $height / 2}]
    set want [expr {$north ? "R0" : "MX"}]
    verdict slice_orientation_[$inst getName] [expr {[$inst getOrient] eq $want}] \
      "[$inst getOrient] in the [expr {$north ? "north" : "south"}] row, ports toward the spine"
  }

  # Pin sides
  set channel_west 0
  set channel_east $width
  foreach inst $slices {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 <= $width / 2 && $x1 > $channel_west} {
      set channel_west $x1
    }
    if {$x0 >= $width / 2 && $x0 < $channel_east} {
      set channel_east $x0
    }
  }
  set wrong [dict create fill {} res {} reg {}]
  dict for {name entry} [pin_sides] {
    lassign $entry side layers centre
    if {[string match fill_* $name] && $side ne "west"} {
      dict lappend wrong fill $name
    }
    if {[string match res_* $name] && $side ne "east"} {
      dict lappend wrong res $name
    }
    if {[string match reg_* $name]} {
      set x [lindex $centre 0]
      if {$side ne "north" || $x < $channel_west || $x > $channel_east} {
        dict lappend wrong reg $name
      }
    }
  }
  verdict pins_fill_west [expr {[dict get $wrong fill] eq ""}] "[llength [dict get $wrong fill]] fill pins off the west edge [lrange [dict get $wrong fill] 0 3]"
  verdict pins_res_east [expr {[dict get $wrong res] eq ""}] "[llength [dict get $wrong res]] result pins off the east edge [lrange [dict get $wrong res] 0 3]"
  verdict pins_reg_north [expr {[dict get $wrong reg] eq ""}] \
    [format "%d register pins off the north edge above the channel %.1f to %.1f %s" \
      [llength [dict get $wrong reg]] $channel_west $channel_east [lrange [dict get $wrong reg] 0 3]]

  check_routing_layers M7 {M1 M7 M8 M9}

  set order {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
  set chains [dict create]
  for {set i 0} {$i < 8} {incr i} {
    dict set chains $i [list clk $order]
  }
  dict set chains 8 {reg_clk {}}
  check_scan $chains
}

if {$level ni {attn_slice yorkton_attn}} {
  stop "unknown level $level"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $level: $failures items missed"
exit [expr {$failures ? 1 : 0}]
