# Clock tree, timing repair at the slow and fast corners, detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage_corners placed
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set placed_cells [llength [$block getInsts]]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. We take their clock pins off the clock net while
# the tree is built, and hang each on the register leaf net beside it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# Tree
clock_tree_synthesis {*}$cts_args
set tree_cells [expr {[llength [$block getInsts]] - $placed_cells}]

# A leaf net qualifies only if it reaches the clock port through tree
# buffers alone. Many registers sit behind clock gates (the write buffers, the
# query and output registers), and an SRAM on a gated leaf would miss edges.
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

proc nearest_register_clock_net {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set name [$clock getName]
    if {![dict exists $::leaf_ungated $name]} {
      dict set ::leaf_ungated $name [ungated_clock_net $clock]
    }
    if {![dict get $::leaf_ungated $name]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock
    }
  }
  if {$best eq ""} {
    fail "no ungated register clock net for [[$iterm getInst] getName]"
  }
  return $best
}

set leaf_ungated [dict create]

# An SRAM clock pin loads as much as 40 flops, which slows the edge of a
# leaf buffer sized for a handful. Each SRAM therefore gets a buffer of its
# own beside its pin, driven from the same net as the nearest leaf buffer, so
# it sits at the leaves' depth of the tree.
proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  fail "no driver input on [$net getName]"
}

if {[llength $sram_clock_pins] > 0} {
  set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
}
foreach iterm $sram_clock_pins {
  set leaf [nearest_register_clock_net $iterm]
  set branch [driver_input_net $leaf]
  set macro [$iterm getInst]
  set name [string map {. _ / _} [$macro getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro's halo
  set box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu [expr {$macro_halo + 1.0}]]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu [expr {$macro_halo + 1.0}]]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$macro getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$branch getName], beside [$leaf getName]"
}
detailed_placement

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# SDC reads once the tree is there.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  report_arrival -scene SS [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Repair
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts
write_verilog $build_dir/cts.v

# Figures
set summary [open $build_dir/cts_summary.txt w]
foreach line [list {*}[slack_lines] \
  [format "total negative setup  %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "cells placed          %8d" $placed_cells] \
  [format "cells now             %8d  (+%d)" [llength [$block getInsts]] [expr {[llength [$block getInsts]] - $placed_cells}]] \
  [format "tree cells            %8d" $tree_cells] \
  [format "hold buffers          %8d" $hold_buffers]] {
  puts $line
  puts $summary $line
}
close $summary
report_clock_skew -scenes SS
report_clock_skew -scenes FF -hold
report_checks -path_delay max -scene SS -group_path_count 5 -format end
report_checks -path_delay min -scene FF -group_path_count 5 -format end
