# Slice port budgets as the routed top meets them, written as a table for the integration notes

source [file join [file dirname [info script]] common.tcl]

# Port groups of the slice
# Each group is one budget of the slice's constraints, timed in the mode
# that sets it.
set groups {
  "bank read port"           func  {rd_key rd_val rd_beat* rd_key_index* rd_val_index* rd_inject}
  "lane link and control"    func  {lane_*}
  "fill port"                func  {fill_*}
  "job settings"             func  {tol_* inj_*}
  "reset"                    func  {rst_n}
  "bank read data"           func  {bank_rdata*}
  "flags, results, res_pull" func  {score_flag* out_flag* res_word* out_loaded out_busy res_pull}
  "scan"                     shift {scan_in* scan_en test_mode scan_out*}
}

# Delays that a slice SDC sets
# The file runs in an interpreter of its own in which the delay commands
# only record their ports and values, so the table holds what the slice's
# constraints set and derives nothing twice. Every other SDC command is
# ignored there, and at_mean_arrival gives the clock alone, as the sign-off
# helper does before the tree.
proc slice_delays {sdc_file} {
  set sdc [interp create]
  $sdc eval [list set constraints_dir [file dirname [file normalize $sdc_file]]]
  $sdc eval {
    set found [dict create period 0 clocks {} delays {}]
    rename source tcl_source
    proc source {path} {
      if {[file dirname [file normalize $path]] eq $::constraints_dir} {
        uplevel #0 [list tcl_source $path]
      }
    }
    proc unknown {args} {}
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc get_ports {patterns} {
      return [list ports $patterns]
    }
    proc create_clock {args} {
      dict set ::found period [lindex $args [lsearch $args -period]+1]
      dict set ::found clocks [lindex $args end 1]
    }
    proc record {direction words} {
      if {"-max" ni $words} {
        return
      }
      foreach pattern [lindex $words end 1] {
        dict lappend ::found delays [list $direction $pattern [lindex $words end-1]]
      }
    }
    proc set_input_delay {args} {
      record INPUT $args
    }
    proc set_output_delay {args} {
      record OUTPUT $args
    }
  }
  $sdc eval [list source [require_file $sdc_file]]
  set found [$sdc eval {set found}]
  interp delete $sdc
  return $found
}

set slice_constraints [dict create \
  func [slice_delays $::env(SLICE_SDC_FILE)] \
  shift [slice_delays $::env(SLICE_SHIFT_SDC_FILE)]]

# A later delay on the same port replaces an earlier one, as in the timer.
proc port_delay {mode name direction} {
  foreach record [lreverse [dict get $::slice_constraints $mode delays]] {
    lassign $record record_direction pattern delay
    if {$record_direction eq $direction && [string match $pattern $name]} {
      return $delay
    }
  }
  return ""
}

# Routed top, slow corner alone
if {![info exists ::env(LAYOUT_COMMIT)]} {
  fail "LAYOUT_COMMIT must name the commit of the routed layout"
}
open_stage routed SS
set block [ord::get_db_block]
set copies [lsort -dictionary [lmap inst [instances_of attn_slice] {$inst getName}]]
if {[llength $copies] != 8} {
  fail "expected eight attn_slice copies, found [llength $copies]"
}
set master [[$block findInst [lindex $copies 0]] getMaster]
set master_width [microns [$master getWidth]]
set master_height [microns [$master getHeight]]

# Slice ports by group
# Every signal port of the slice, its clock aside, belongs to exactly one
# group, and every port of a group to a delay of its mode.
set clock_ports [dict get $slice_constraints func clocks]
set port_group [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set owners {}
  foreach {group mode patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend owners $group
        break
      }
    }
  }
  if {[llength $owners] != 1} {
    fail "slice port $name belongs to [llength $owners] groups ([join $owners {, }])"
  }
  dict lappend port_group [lindex $owners 0] $mterm
}

# Pin shapes in the slice's own frame
proc pin_edges {mterms} {
  set edges {}
  set layers {}
  set positions {}
  foreach mterm $mterms {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        if {$y0 < 0.5} {
          set edge south
        } elseif {$y1 > $::master_height - 0.5} {
          set edge north
        } elseif {$x0 < 0.5} {
          set edge west
        } elseif {$x1 > $::master_width - 0.5} {
          set edge east
        } else {
          set edge inside
        }
        set along [expr {$edge in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        lappend positions $along
        dict set edges $edge 1
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set first [tcl::mathfunc::min {*}$positions]
  set last [tcl::mathfunc::max {*}$positions]
  set span [format "%.1f to %.1f um" $first $last]
  if {$last - $first < 0.05} {
    set span [format "%.1f um" $first]
  }
  return "[join [dict keys $edges] /], [join [lsort [dict keys $layers]] /], $span"
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The far end of a path at the top: a register, another slice or a port,
# with the module that it belongs to
proc far_end {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    return [list "port [regsub -all {\[\d+\]} $name {[*]}]" port [centre [[$::block findBTerm $name] getBBox]]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "attn_slice"} {
    set label "u_slice_*/[regsub -all {\[\d+\]} [[$iterm getMTerm] getName] {[*]}]"
    return [list $label u_slice_* [centre [$iterm getBBox]]]
  }
  set name [regsub -all {\[\d+\]} [regsub {\$_\w+$} [get_full_name [get_property $pin instance]] ""] {[*]}]
  return [list $name [regsub {\.[^.]+$} $name ""] [centre [$iterm getBBox]]]
}

proc thousands {value} {
  return [regsub {(\d)(\d{3})($|\.)} $value {\1,\2\3}]
}

# One row a group
# Paths into a slice end at its pin, and paths out of it pass its pin. The
# pin's worst path names the register at the other end.
proc measure_group {group mode patterns} {
  if {![dict exists $::port_group $group]} {
    fail "group $group ($patterns) matches no port of attn_slice"
  }
  set mterms [dict get $::port_group $group]
  set period [dict get $::slice_constraints $mode period]
  set budgets [dict create]
  foreach mterm $mterms {
    set direction [$mterm getIoType]
    set delay [port_delay $mode [$mterm getName] $direction]
    if {$delay eq ""} {
      fail "slice port [$mterm getName] has no [string tolower $direction] delay in the $mode constraints"
    }
    dict set budgets $direction $delay 1
  }

  set ends [dict create]
  set modules [dict create]
  set untimed [dict create]
  set worst_slack ""
  set farthest 0.0
  set farthest_pair ""
  set registers 0
  foreach copy $::copies {
    foreach mterm $mterms {
      set pin [get_pins $copy/[$mterm getName]]
      if {[$mterm getIoType] eq "INPUT"} {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        set end_pin [expr {$path eq "" ? "" : [get_property $path startpoint]}]
      } else {
        set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
        set end_pin [expr {$path eq "" ? "" : [get_property $path endpoint]}]
      }
      if {$path eq ""} {
        dict incr untimed [regsub -all {\[\d+\]} [$mterm getName] {[*]}]
        continue
      }
      lassign [far_end $end_pin] label module far
      dict incr ends $label
      dict set modules $label $module
      if {$module ni {port u_slice_*}} {
        incr registers
      }
      lassign [centre [[sta::sta_to_db_pin $pin] getBBox]] x y
      set distance [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_pair "$copy/[$mterm getName] to [get_full_name $end_pin]"
      }
      set slack [get_property $path slack]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
  }
  if {$registers == 0} {
    fail "group $group reaches no register at the top"
  }

  set directions {}
  set shares {}
  set delays {}
  foreach direction {INPUT OUTPUT} word {in out} {
    if {[dict exists $budgets $direction]} {
      set values [lsort -integer [dict keys [dict get $budgets $direction]]]
      lappend directions $word
      lappend shares [join [lmap value $values {format "%.0f%%" [expr {100.0 * ($period - $value) / $period}]}] /]
      lappend delays [join [lmap value $values {thousands $value}] /]
    }
  }
  if {[llength $directions] > 1 && [lindex $delays 0] ne [lindex $delays 1]} {
    set shares [lmap word $directions share $shares {string cat "$word " $share}]
    set delays [lmap word $directions delay $delays {string cat "$word " $delay}]
  } else {
    set shares [lindex $shares 0]
    set delays [lindex $delays 0]
  }

  # One example a module, the most frequent first
  set named [lsort -integer -decreasing -stride 2 -index 1 $ends]
  set examples {}
  set seen {}
  foreach {label count} $named {
    if {[dict get $modules $label] ni $seen} {
      lappend seen [dict get $modules $label]
      lappend examples $label
    }
  }
  if {[llength $examples] > 3} {
    set examples [list {*}[lrange $examples 0 2] "and [expr {[llength $examples] - 3}] more"]
  }

  puts [format "%-25s %4d ports, farthest %.1f um (%s), worst setup %.1f ps" \
    $group [llength $mterms] $farthest $farthest_pair $worst_slack]
  foreach {label count} $named {
    puts "  $count pins: $label"
  }
  return [list $group [llength $mterms] [join $directions ", "] [join $shares ", "] [join $delays ", "] \
    [pin_edges $mterms] [join $examples ", "] [format "%.0f" $farthest] [thousands [format "%.1f" $worst_slack]] \
    $untimed]
}

# Functional mode
# The reference register of the port budgets is picked as the SDC is read,
# so the constraints are read again once the wires are extracted, and the
# wire values that the reading sets are replaced by extraction once more.
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set func_arrival [mean_clock_arrival clk]
puts [format "mean clock arrival, func SS: %.1f ps" $func_arrival]
puts "reference register, func SS: [get_full_name [lindex [at_mean_arrival clk] end]]"
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts [format "worst setup, func SS: %.1f ps, %s to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

set rows {}
foreach {group mode patterns} $groups {
  if {$mode eq "func"} {
    lappend rows [measure_group $group $mode $patterns]
  }
}

# Shift mode
# Naming a mode replaces the default one with its constraints, so the
# functional groups are measured first.
read_sdc -mode shift [require_file $::env(SHIFT_SDC_FILE)]
apply_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
apply_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

foreach {group mode patterns} $groups {
  if {$mode eq "shift"} {
    lappend rows [measure_group $group $mode $patterns]
  }
}

# Table
proc table_line {widths row} {
  return [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}]]]
}

proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}]]
  set lines [list $rule [table_line $widths $header] $rule]
  foreach row $rows {
    lappend lines [table_line $widths $row]
  }
  lappend lines $rule
  return [join $lines \n]
}

set untimed {}
foreach row $rows {
  dict for {name count} [lindex $row end] {
    lappend untimed [format "``u_slice_*/%s`` (%d of 8 copies)" $name $count]
  }
}
set header {group ports direction "slice share" "delay (ps)" "pins (edge, layer, span)" "top end of the path"
  "farthest (um)" "setup SS (ps)"}
set table [rst_table $header [lmap row $rows {lrange $row 0 end-1}]]

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

set out [open $::env(OUT) w]
puts $out ".. Generated by flow/port_budgets.tcl (make port-budget-doc) from the routed top,"
puts $out "   the routed layout of commit $::env(LAYOUT_COMMIT). Do not edit by hand."
puts $out ""
puts $out $table
puts $out ""
puts $out [wrap [format "The delays are those that the slice's constraints set, counted from the mean\
  clock arrival. The scan row is timed in the shift mode at 10 ns, the others in the functional mode.\
  Pins are given in the slice's own frame, in which its spine-facing edge is the south one. The\
  distance is the longest Manhattan distance over the eight copies between a pin of the group and\
  the far end of its worst path, and the slack is the top's worst setup slack at SS on those paths,\
  with the registers' mean clock arrival at %.1f ps in this session." $func_arrival]]
if {[llength $untimed]} {
  puts $out ""
  puts $out [wrap "The top's own timing finds no path to these pins, which therefore have no far end,\
    distance or slack in the table: [join $untimed {, }]."]
}
close $out
puts "wrote $::env(OUT)"
