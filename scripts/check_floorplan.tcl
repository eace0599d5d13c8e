# Floorplan and scan targets of a placed or routed level

set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(PLATFORM_DIR)
set scripts_dir [file dirname [info script]]
set flow_dir [file join [file dirname $scripts_dir] flow]

# ROUTED=1 adds the items that need wires. A DEF without wires then fails
# them, so a placed DEF can never pass for a routed one.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]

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

# Settings
# The failure tests break a setting through FAILURE_TEST_SETTINGS, a Tcl
# file read after the level's own settings. Nothing else sets it.
if {$level ni {attn_slice yorkton_attn}} {
  stop "unknown level $level"
}
if {[catch {
  source [file join $flow_dir unit_plan.tcl]
  source [file join $flow_dir $level config.tcl]
  if {[info exists ::env(FAILURE_TEST_SETTINGS)]} {
    source $::env(FAILURE_TEST_SETTINGS)
  }
} message]} {
  stop "flow settings of $level: $message"
}

# Layout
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

proc dbu {value} {
  return [expr {round($value * $::unit)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
set width [expr {$dx1 - $dx0}]
set height [expr {$dy1 - $dy0}]

# Keep-out of the top, from the die alone
set keepout_box {}
if {$level eq "yorkton_attn"} {
  set keepout_box [list [expr {$width / 3 - 20}] [expr {$height / 2 - 20}] [expr {$width / 3 + 20}] [expr {$height / 2 + 20}]]
  lassign [lmap value $keepout_box {dbu $value}] kx0 ky0 kx1 ky1
}

# Instances
# One pass sorts every instance by kind. Fill and decap cells count neither
# as cells nor towards utilization, and taps count towards utilization only.
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set vt none
  regexp {_(R|L|SL)$} $name - vt
  if {[$master isBlock]} {
    set kind block
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind scan
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    set kind plain
  } elseif {[string match ICG* $name]} {
    set kind gate
  } else {
    set kind cell
  }
  return [list $kind $area $vt]
}

set kinds [dict create]
set cells 0
set vt_count [dict create R 0 L 0 SL 0 none 0]
set used_area 0.0
set blocks {}
set scan_flops {}
set plain_flops {}
set clock_gates {}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds $master]} {
    dict set kinds $master [master_kind $master]
  }
  lassign [dict get $kinds $master] kind area vt
  if {$keepout_box ne ""} {
    set box [$inst getBBox]
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      lappend intruders [$inst getName]
    }
  }
  if {$kind eq "fill"} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  switch $kind {
    block {
      lappend blocks $inst
      continue
    }
    tap {
      continue
    }
    scan {
      lappend scan_flops $inst
    }
    plain {
      lappend plain_flops $inst
    }
    gate {
      lappend clock_gates $inst
    }
  }
  incr cells
  dict incr vt_count $vt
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

# Nets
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

# The port behind a net, through buffers and inverters, with a ! for an odd
# number of inverters
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "!" : ""}][$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [single_input $inst] eq "NULL"} {
      return none
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[single_input $inst] getNet]
  }
  return none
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      return none
    }
  }
  return none
}

proc clock_of {inst} {
  if {![dict exists $::clock_cache $inst]} {
    set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set iterm [$inst findITerm $pin]
    set root none
    if {$iterm ne "NULL"} {
      set root [clock_root [$iterm getNet]]
    }
    dict set ::clock_cache $inst $root
  }
  return [dict get $::clock_cache $inst]
}
set clock_cache [dict create]

# Clocks of the registers, latches and blocks in a flop's data cone. Ports
# and tie cells end the cone without a clock, and a cone too large to walk
# gives "unknown".
proc cone_clocks {inst} {
  set clocks [dict create]
  set seen [dict create]
  set pending [list [[$inst findITerm D] getNet]]
  for {set i 0} {$i < [llength $pending]} {incr i} {
    set net [lindex $pending $i]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return unknown
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ASYNC|DLL|DHL|ICG)} [$master getName]]} {
      dict set clocks [clock_of $source] 1
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $clocks]]
}

# Scan chains
# We walk each chain back from its scan output: through buffers and
# inverters, from a scan flop's QN to its SI, from a lockup latch's Q to
# its D, and from a block's scan_out[k] to its scan_in[k], until we reach
# the scan input port. Returns {flops blocks domains error}, flops and
# blocks in chain order.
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
      lappend domains [clock_of $inst]
      set net [[$inst findITerm scan_in\[$k\]] getNet]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      lappend flops $inst
      lappend domains [clock_of $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* [$master getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [single_input $inst] ne "NULL"} {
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

# Slice
if {$level eq "attn_slice"} {
  set core [box_um [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  verdict utilization [expr {abs($utilization - 62.0) <= 3.0}] \
    [format "%.1f%% of the core, target 62 +-3" $utilization]

  # Macros stand at one end with their pin edges on open channels
  set macros $blocks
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
  set strip_start [expr {$keepout_x - [column_x 1]}]
  set strip_end [expr {$strip_start + $keepout_size}]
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
  verdict pin_side [expr {$off_edge eq ""}] "[llength $off_edge] pins off the spine-facing south edge [join [lrange $off_edge 0 3]]"
  verdict pin_strip [expr {$in_strip eq ""}] \
    [format "%d pins within x %.1f to %.1f, which faces the keep-out in column 1 %s" [llength $in_strip] $strip_start $strip_end [join [lrange $in_strip 0 3]]]

  set top_signal M6
  set supply_layers {M1 M5 M6}
  set supply_pin_layer M6
  set chains [dict create]
  for {set i 0} {$i < 8} {incr i} {
    dict set chains $i {clk {}}
  }
}

# Top
if {$level eq "yorkton_attn"} {
  set ratio [expr {$width / $height}]
  verdict outline_ratio [expr {abs($ratio / 2.5 - 1) <= 0.02}] \
    [format "%.2f x %.2f um, ratio %.3f, target 2.5 +-2%%" $width $height $ratio]

  # Keep-out
  proc covers_keepout {box} {
    lassign [box_um $box] x0 y0 x1 y1
    lassign $::keepout_box kx0 ky0 kx1 ky1
    return [expr {$x0 <= $kx0 + 0.5 && $y0 <= $ky0 + 0.5 && $x1 >= $kx1 - 0.5 && $y1 >= $ky1 - 0.5}]
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers_keepout [$blockage getBBox]]} {
      set hard 1
    }
  }
  verdict keepout_placement $hard [format "%s over %.1f %.1f %.1f %.1f" \
    [expr {$hard ? "hard blockage" : "no hard blockage"}] {*}$keepout_box]
  verdict keepout_cells [expr {$intruders eq ""}] "[llength $intruders] cells inside [join [lrange $intruders 0 3]]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    if {[covers_keepout [$obstruction getBBox]]} {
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
  set straps {}
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      continue
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {[layer_number $layer] <= 6 && [overlaps [box_um $box] $keepout_box]} {
          lappend straps "$net $layer"
        }
      }
    }
  }
  verdict keepout_supply [expr {$straps eq ""}] "[llength $straps] supply shapes on M1 to M6 inside [join [lrange $straps 0 3] {, }]"

  # Slices face the spine
  set slices {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "attn_slice"} {
      lappend slices $inst
    }
  }
  verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"
  set rows [dict create north {} south {}]
  foreach inst $slices {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set north [expr {($y0 + $y1) / 2 > $height / 2}]
    dict lappend rows [expr {$north ? "north" : "south"}] $box
    set want [expr {$north ? "R0" : "MX"}]
    verdict slice_orientation_[$inst getName] [expr {[$inst getOrient] eq $want}] \
      "[$inst getOrient] in the [expr {$north ? "north" : "south"}] row, where $want turns the ports to the spine"
  }

  # Channels between the columns
  set channels {}
  set wide 0
  dict for {row boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    if {[llength $boxes] != 4} {
      set wide 1
    }
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 2]}]
      lappend channels [format %.3f $gap]
      if {$gap > 12.0005 || $gap < 0} {
        set wide 1
      }
    }
  }
  verdict channel_width [expr {!$wide}] "channels of [join $channels {, }] um between four columns in each row, at most 12"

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
  verdict pins_fill_west [expr {[dict get $wrong fill] eq ""}] "[llength [dict get $wrong fill]] fill pins off the west edge [join [lrange [dict get $wrong fill] 0 3]]"
  verdict pins_res_east [expr {[dict get $wrong res] eq ""}] "[llength [dict get $wrong res]] result pins off the east edge [join [lrange [dict get $wrong res] 0 3]]"
  verdict pins_reg_north [expr {[dict get $wrong reg] eq ""}] \
    [format "%d register pins off the north edge above the channel %.1f to %.1f %s" \
      [llength [dict get $wrong reg]] $channel_west $channel_east [join [lrange [dict get $wrong reg] 0 3]]]

  set top_signal M7
  set supply_layers {M1 M7 M8 M9}
  set supply_pin_layer M9
  set order {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
  set chains [dict create]
  for {set i 0} {$i < 8} {incr i} {
    dict set chains $i [list clk $order]
  }
  dict set chains 8 {reg_clk {}}
}

# Cells by threshold voltage
set share [expr {$cells ? 100.0 * [dict get $vt_count SL] / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= 35.0}] \
  [format "%d of %d cells SLVT, %.1f%%, at most 35%%" [dict get $vt_count SL] $cells $share]

# Routing layers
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
  "[llength $high] signal pins above $top_signal [join [lrange $high 0 3]]"

# Supply grid and pins
foreach net {VDD VSS} {
  set layers [dict create]
  set db_net [$block findNet $net]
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
set pin_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend pin_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
verdict supply_pins [expr {$pin_layers eq $supply_pin_layer}] "supply pins on [join $pin_layers ,], target $supply_pin_layer only"

# Scan
# Only the reset synchronizers keep flops without scan.
set outside {}
foreach inst $plain_flops {
  set name [$inst getName]
  if {![string match *_sync.stage* $name]} {
    lappend outside $name
  }
}
verdict scan_swap [expr {$outside eq ""}] [string trim \
  "[expr {[llength $plain_flops] - [llength $outside]}] reset stages and [llength $outside] other flops without scan [join [lrange $outside 0 2]]"]

set seen [dict create]
set counts {}
set chain_ends {}
dict for {index spec} $chains {
  lassign $spec domain blocks_wanted
  lassign [trace_chain $index] flops chain_blocks domains error
  if {$error ne ""} {
    verdict scan_chain_$index 0 $error
    lappend chain_ends [list $index NULL $domain]
    continue
  }
  foreach inst $flops {
    dict incr seen $inst
  }
  set order {}
  foreach entry $chain_blocks {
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
    [string trim "[llength $flops] own flops, [llength $chain_blocks] blocks, $domain $error"]
  if {$domain eq "clk"} {
    lappend counts [llength $flops]
  }
  lappend chain_ends [list $index [expr {$flops eq "" ? "NULL" : [lindex $flops end]}] $domain]
}
set twice 0
dict for {inst times} $seen {
  if {$times > 1} {
    incr twice
  }
}
verdict scan_coverage [expr {[dict size $seen] == [llength $scan_flops] && $twice == 0}] \
  "[dict size $seen] of [llength $scan_flops] scan flops in chains, $twice in more than one"
if {$counts ne ""} {
  set least [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  verdict scan_balance [expr {$most - $least <= max(2, 0.02 * $most)}] \
    "core chains hold $least to $most own flops"
}

# A chain must not end on the first stage of a synchronizer, whose output
# would leave the chip unsettled. Such a flop takes data from a register of
# another clock.
set crossing {}
foreach entry $chain_ends {
  lassign $entry index inst domain
  if {$inst eq "NULL"} {
    lappend crossing "$index: no last flop"
    continue
  }
  set clocks [cone_clocks $inst]
  if {$clocks eq "unknown"} {
    lappend crossing "$index: [$inst getName] has a data cone too large to walk"
    continue
  }
  foreach clock $clocks {
    if {$clock ne $domain && $clock ne "none"} {
      lappend crossing "$index: [$inst getName] takes $clock"
    }
  }
}
verdict scan_chain_ends [expr {$crossing eq ""}] \
  "[llength $chain_ends] chains checked, [llength $crossing] end on a flop that takes another clock's data [join [lrange $crossing 0 1] {, }]"

# Clock gates take their test enable from scan_en
set loose {}
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [port_behind [$enable getNet]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
verdict clock_gate_test [expr {$clock_gates ne "" && $loose eq ""}] \
  "[llength $clock_gates] clock gates, [llength $loose] without scan_en on SE [join [lrange $loose 0 2]]"

# Wires
# Every segment and via of the signal nets is read once, for its layers and,
# at the top, for the keep-out.
if {$routed} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set via_layers [dict create]
  set used [dict create]
  set wired 0
  set unrouted {}
  set above {}
  set inside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    incr wired
    set high 0
    set hit 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {![dict exists $via_layers $via]} {
            dict set via_layers $via [list [layer_number [[$via getBottomLayer] getName]] [layer_number [[$via getTopLayer] getName]]]
          }
          lassign [dict get $via_layers $via] low top
        } else {
          set low [layer_number [[$shape getTechLayer] getName]]
          set top $low
        }
        dict set used $low 1
        dict set used $top 1
        if {$top > $high} {
          set high $top
        }
        if {$keepout_box ne "" && $low <= 6 && [$shape xMin] < $kx1 && [$shape xMax] > $kx0
            && [$shape yMin] < $ky1 && [$shape yMax] > $ky0} {
          set hit 1
        }
      }
    }
    if {$high > [layer_number $top_signal]} {
      lappend above [$net getName]
    }
    if {$hit} {
      lappend inside [$net getName]
    }
  }
  set used [join [lmap layer [lsort -integer [dict keys $used]] {string cat M $layer}] ,]
  verdict routed_nets [expr {$wired > 0 && $unrouted eq ""}] \
    "$wired nets with wires, [llength $unrouted] without [join [lrange $unrouted 0 2]]"
  verdict signal_wire_layers [expr {$wired > 0 && $above eq ""}] \
    "signal wires on [expr {$used eq "" ? "no layer" : $used}], [llength $above] nets above $top_signal [join [lrange $above 0 2]]"
  if {$keepout_box ne ""} {
    verdict keepout_wires [expr {$wired > 0 && $inside eq ""}] \
      "[expr {$wired ? "" : "no wires in the DEF, "}][llength $inside] nets on M1 to M6 inside the keep-out [join [lrange $inside 0 2]]"
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $level: $failures items missed"
exit [expr {$failures ? 1 : 0}]
