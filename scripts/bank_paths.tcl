# Bank access pipeline of the flat top, traced from every bank to every lane and timed

# ASAP7's scan flops take the chain on SI and its enable on SE. Neither
# carries bank data, and the chain would otherwise join unrelated registers.
set scan_pins {SI SE}
# Levels of edges 0 to 8, from the table in the specification's section on
# the bank access pipeline
set spec_levels {top slice macro slice top top top top slice}
set deepest 12

proc stops_walk {cell} {
  return [expr {[get_property $cell is_sequential] || [get_property $cell is_memory]
    || [get_property $cell is_clock_gate]}]
}

proc data_pins {pins} {
  set found {}
  foreach pin $pins {
    set port [get_property $pin liberty_port]
    if {$port eq "" || [get_property $port is_clock]} {
      continue
    }
    if {[get_property $pin name] in $::scan_pins} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
      lappend found $pin
    }
  }
  return $found
}

# The walks follow the timer's edges, which cross the slice boundary. They
# stop at register, macro and clock gate pins.
proc walk_forward {pins} {
  set seen {}
  set found {}
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        set name [get_full_name $to]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $to direction] eq "input" && [stops_walk [get_property $to instance]]} {
          lappend found $to
        } else {
          lappend next $to
        }
      }
    }
    set pins $next
  }
  return [data_pins $found]
}

# Register and macro instances that start a path to any of the given pins
proc walk_back {pin_names} {
  set key [lsort $pin_names]
  if {[dict exists $::back_cache $key]} {
    return [dict get $::back_cache $key]
  }
  set seen {}
  set found {}
  set pins [get_pins $pin_names]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set cell [get_full_name [get_property $pin instance]]
      set input [expr {[get_property $pin direction] eq "input"}]
      foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        set from_cell [get_property $from instance]
        # Edges into an input pin from its own cell are timing checks.
        if {$input && [get_full_name $from_cell] eq $cell} {
          continue
        }
        set name [get_full_name $from]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_full_name $from_cell] ne "" && [get_property $from direction] eq "output"
          && [stops_walk $from_cell]} {
          dict set found [get_full_name $from_cell] 1
        } else {
          lappend next $from
        }
      }
    }
    set pins $next
  }
  dict set ::back_cache $key [dict keys $found]
  return [dict keys $found]
}

proc level_of {name} {
  if {![string match */* $name]} {
    return top
  }
  if {[get_property [get_cells $name] is_memory]} {
    return macro
  }
  return slice
}

# Register names with their bit indices folded, for the stage table
proc name_patterns {names} {
  set patterns {}
  foreach name $names {
    regsub {^u_slice_\d+/} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    lappend patterns $name
  }
  return [lsort -unique $patterns]
}

proc worst_slack_between {from to min_max} {
  set key [list [lsort $from] [lsort $to] $min_max]
  if {[dict exists $::slack_cache $key]} {
    return [dict get $::slack_cache $key]
  }
  set worst ""
  foreach end [find_timing_paths -from [get_cells $from] -to [get_pins $to] -path_delay $min_max \
    -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  dict set ::slack_cache $key $worst
  return $worst
}

set slack_cache {}
set back_cache {}
set bank_failures 0
set bank_lines {}
set bank_started [clock seconds]

# Lane input registers, all that a slice's lane_data port feeds
set lane_of_pin {}
set lane_pin_count {}
foreach copy $all_copies {
  set pins [data_pins [get_fanout -from [get_pins $copy/lane_data*] -endpoints_only]]
  if {![llength $pins]} {
    stop "no lane input register behind $copy/lane_data"
  }
  foreach pin $pins {
    dict set lane_of_pin [get_full_name $pin] $copy
  }
  dict set lane_pin_count $copy [llength $pins]
}

set results {}
set stage_names {}
foreach bank $all_copies {
  # Edge 0, all registers that drive the bank's read port
  set start {}
  foreach cell [get_fanin -to [get_pins $bank/rd_*] -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
      lappend start [get_full_name $cell]
    }
  }
  if {![llength $start]} {
    stop "no register drives $bank/rd_*"
  }

  # Forward walk, one register edge at a time. Each register keeps the first
  # edge that reaches it, and the pins by which it was reached.
  set level {}
  set reached {}
  foreach name $start {
    dict set level $name 0
  }
  set frontier $start
  set lane_depth {}
  set lane_hits {}
  for {set depth 1} {$depth <= $deepest && [llength $frontier]} {incr depth} {
    set outputs [get_pins -of_objects [get_cells $frontier] -filter "direction == output"]
    set next {}
    foreach pin [walk_forward $outputs] {
      set name [get_full_name [get_property $pin instance]]
      set pin_name [get_full_name $pin]
      if {[dict exists $level $name] && [dict get $level $name] < $depth} {
        continue
      }
      if {![dict exists $level $name]} {
        dict set level $name $depth
        lappend next $name
      }
      dict lappend reached $name $pin_name
      if {[dict exists $lane_of_pin $pin_name]} {
        set lane [dict get $lane_of_pin $pin_name]
        if {![dict exists $lane_depth $lane]} {
          dict set lane_depth $lane $depth
        }
        if {[dict get $lane_depth $lane] == $depth} {
          dict incr lane_hits $lane
        }
      }
    }
    set frontier $next
  }

  foreach lane $all_copies {
    set pair [list $bank $lane]
    if {![dict exists $lane_depth $lane]} {
      dict set results $pair error "lane input not reached within $deepest edges"
      continue
    }
    set edges [dict get $lane_depth $lane]
    dict set results $pair edges $edges
    # Every bit of the lane input register must arrive at the same edge.
    if {[dict get $lane_hits $lane] != [dict get $lane_pin_count $lane]} {
      dict set results $pair error "[dict get $lane_hits $lane] of [dict get $lane_pin_count $lane] lane input bits arrive at edge $edges"
      continue
    }

    # Walk back along the shortest paths to find each edge's registers
    set edge_members($edges) {}
    set edge_pins($edges) {}
    foreach name [dict keys $reached] {
      foreach pin [dict get $reached $name] {
        if {[dict exists $lane_of_pin $pin] && [dict get $lane_of_pin $pin] eq $lane} {
          lappend edge_members($edges) $name
          lappend edge_pins($edges) $pin
        }
      }
    }
    set edge_members($edges) [lsort -unique $edge_members($edges)]
    for {set edge [expr {$edges - 1}]} {$edge >= 0} {incr edge -1} {
      set edge_members($edge) {}
      set edge_pins($edge) {}
      foreach name [walk_back $edge_pins([expr {$edge + 1}])] {
        if {[dict exists $level $name] && [dict get $level $name] == $edge} {
          lappend edge_members($edge) $name
          if {[dict exists $reached $name]} {
            lappend edge_pins($edge) {*}[dict get $reached $name]
          }
        }
      }
      set edge_members($edge) [lsort -unique $edge_members($edge)]
      if {![llength $edge_members($edge)]} {
        dict set results $pair error "no register at edge $edge"
        break
      }
    }
    if {[dict exists $results $pair error]} {
      continue
    }

    # Levels against the specification's table
    set levels {}
    for {set edge 0} {$edge <= $edges} {incr edge} {
      set found [lsort -unique [lmap name $edge_members($edge) {level_of $name}]]
      if {"macro" in $found} {
        set found macro
      }
      lappend levels [join $found +]
      if {![dict exists $stage_names $edge]} {
        dict set stage_names $edge [list [join $found +] [llength $edge_members($edge)] \
          [name_patterns $edge_members($edge)]]
      }
    }
    dict set results $pair levels $levels
    if {$edges == [llength $spec_levels] - 1 && $levels ne $spec_levels} {
      dict set results $pair error "levels $levels, not $spec_levels"
    }

    # Worst slack of each stage
    set setup {}
    set hold {}
    for {set edge 1} {$edge <= $edges} {incr edge} {
      set previous [expr {$edge - 1}]
      lappend setup [worst_slack_between $edge_members($previous) $edge_pins($edge) max]
      lappend hold [worst_slack_between $edge_members($previous) $edge_pins($edge) min]
    }
    dict set results $pair setup $setup
    dict set results $pair hold $hold
  }
}

# Report
set key "yorkton_attn.bank_paths.$corner"
set listed 0
foreach row $pending_rows {
  if {[lindex [regexp -inline {^\S+} $row] 0] eq $key} {
    set listed 1
  }
}

lappend bank_lines "bank access pipeline of yorkton_attn, mode $mode, corner $corner" ""
lappend bank_lines "edge  level        registers  names, from the first pair traced"
dict for {edge entry} $stage_names {
  lassign $entry found count patterns
  lappend bank_lines [format "%4d  %-11s  %9d  %s" $edge $found $count [join [lrange $patterns 0 8] " "]]
}
lappend bank_lines ""

proc slack_cell {value} {
  if {$value eq ""} {
    return [format %7s none]
  }
  return [format %7.1f $value]
}

set header [format "%-4s %-4s %5s  " bank lane edges]
foreach side {setup hold} {
  for {set stage 1} {$stage <= 8} {incr stage} {
    append header [format "%7s " "$side$stage"]
  }
}
lappend bank_lines "worst slack in ps of each stage, from edge N-1 to edge N" $header

set count_failures 0
set untimed 0
set negative 0
set stage_worst {}
dict for {pair entry} $results {
  lassign $pair bank lane
  regexp {(\d+)$} $bank -> bank_index
  regexp {(\d+)$} $lane -> lane_index
  if {[dict exists $entry error]} {
    set edges [expr {[dict exists $entry edges] ? [dict get $entry edges] : "-"}]
    lappend bank_lines [format "%-4s %-4s %5s  %s" $bank_index $lane_index $edges [dict get $entry error]]
    incr count_failures
    continue
  }
  set edges [dict get $entry edges]
  if {$edges != 8} {
    incr count_failures
  }
  set line [format "%-4s %-4s %5s  " $bank_index $lane_index $edges]
  foreach side {setup hold} {
    set stage 0
    foreach value [dict get $entry $side] {
      incr stage
      if {$stage <= 8} {
        append line "[slack_cell $value] "
      }
      if {$value eq ""} {
        incr untimed
      } else {
        if {$value < 0} {
          incr negative
        }
        if {![dict exists $stage_worst $side$stage] || $value < [dict get $stage_worst $side$stage]} {
          dict set stage_worst $side$stage $value
        }
      }
    }
    for {} {$stage < 8} {incr stage} {
      append line [format "%7s " -]
    }
  }
  lappend bank_lines $line
}

set line [format "%-15s  " "worst of all"]
foreach side {setup hold} {
  for {set stage 1} {$stage <= 8} {incr stage} {
    append line "[slack_cell [expr {[dict exists $stage_worst $side$stage] ? [dict get $stage_worst $side$stage] : {}}]] "
  }
}
lappend bank_lines $line ""

set pairs [dict size $results]
if {$pairs != [llength $all_copies] ** 2} {
  incr count_failures
}
lappend bank_lines "bank and lane pairs    $pairs" \
  "pairs not at 8 edges   $count_failures" \
  "untimed stages         $untimed" \
  "negative stages        $negative" \
  "trace and timing       [expr {[clock seconds] - $bank_started}] s"

if {$count_failures || $untimed} {
  lappend bank_lines "FAIL $key: pipeline depth or untimed stage"
  incr bank_failures
}
if {$negative} {
  if {$listed} {
    lappend bank_lines "OPEN $key: negative slack, listed in $::env(PENDING)"
  } else {
    lappend bank_lines "FAIL $key: negative slack"
    incr bank_failures
  }
}
if {!$bank_failures && !$negative} {
  lappend bank_lines "PASS $key"
}

set report [open $::env(BANK_PATHS) w]
foreach line $bank_lines {
  puts $line
  puts $report $line
}
close $report
