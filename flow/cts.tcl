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
read_constraints_again {estimate_parasitics -placement}
foreach iterm $sram_clock_pins {
  report_arrival -scene SS [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Port registers
# Every port budget counts from the registers' mean clock arrival. A register
# that takes a data input or drives a data output and sits early on its leaf
# loses that difference from its budget, so where the level sets a window it
# gets clock buffers of its own until it lies within it. Later ones are left,
# since a buffer cannot make an edge earlier.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text match early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_clock_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no register clock arrival on clk"
  }
  return [expr {$sum / $count}]
}

proc port_register_clock_pins {} {
  set pins [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk reg_clk rst_n reg_rst_n scan_en test_mode}
        || [string match scan_in* [get_full_name $port]]} {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
      if {$pin ne ""} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} {
      continue
    }
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 5000 -endpoint_path_count 5000] {
      set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$cell eq ""} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$pin ne ""} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

if {[info exists port_clock_window]} {
  set mean_arrival [mean_clock_arrival]
  set port_clock_pins [port_register_clock_pins]
  set port_offsets {}
  set port_buffers 0
  dict for {name pin} $port_clock_pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set before [expr {$arrival - $mean_arrival}]
    for {set count 0} {$count < $port_clock_buffers_max && $arrival < $mean_arrival - $port_clock_window} {incr count} {
      insert_buffer -buffer_cell $port_clock_buffer -load_pins $pin \
        -buffer_name port_clock_delay -net_name port_clock_delay
      incr port_buffers
      estimate_parasitics -placement
      set arrival [clock_arrival $pin]
    }
    lappend port_offsets [list $before [expr {$arrival - $mean_arrival}] $name]
  }
  set port_offsets [lsort -real -index 0 $port_offsets]
  puts [format "port registers %d, mean clock arrival %.1f ps, clock buffers added %d" \
    [llength $port_offsets] $mean_arrival $port_buffers]
  foreach offset [list {*}[lrange $port_offsets 0 4] {*}[lrange $port_offsets end-4 end]] {
    lassign $offset before after name
    puts [format "port register %-60s %+7.1f ps, now %+7.1f ps" $name $before $after]
  }
  if {$port_buffers > 0} {
    detailed_placement
    estimate_parasitics -placement
    read_constraints_again {estimate_parasitics -placement}
  }
}

# Block clock pins
# The tree builder takes a hardened block's clock pin for a sink like any
# other, and flat timing found the slices' registers 41 ps ahead of the
# top's. Each block's pin gets clock buffers until its registers, at the
# latency that its abstract gives, lie within the window of the mean.
if {[info exists block_clock_latency]} {
  set mean_arrival [mean_clock_arrival]
  set block_buffers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_clock_latency $master]} {
      continue
    }
    set stream [open [require_file [dict get $block_clock_latency $master]]]
    if {![regexp {^clk ([-0-9.]+)} [read $stream] match inside]} {
      fail "no clk latency for $master"
    }
    close $stream
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {[clock_arrival $pin] + $inside}]
    set before [expr {$arrival - $mean_arrival}]
    for {set count 0} {$count < $block_clock_buffers_max && $arrival < $mean_arrival - $block_clock_window} {incr count} {
      insert_buffer -buffer_cell $block_clock_buffer -load_pins $pin \
        -buffer_name block_clock_delay -net_name block_clock_delay
      incr block_buffers
      estimate_parasitics -placement
      set arrival [expr {[clock_arrival $pin] + $inside}]
    }
    puts [format "block %-12s registers %+7.1f ps from the mean, now %+7.1f ps" \
      [$inst getName] $before [expr {$arrival - $mean_arrival}]]
  }
  if {$block_buffers > 0} {
    detailed_placement
    estimate_parasitics -placement
    read_constraints_again {estimate_parasitics -placement}
  }
}

# Repair
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

detailed_placement
check_placement
estimate_parasitics -placement
read_constraints_again {estimate_parasitics -placement}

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
