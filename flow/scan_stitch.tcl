# Scan stitching by location
# We order the scan flops of each clock domain along a serpentine through
# horizontal bands of the placement and cut that path into chains of equal
# length. At the top, each core chain first runs through the same chain of
# every slice and then through its share of the top's core flops. A lockup
# latch goes wherever a chain changes clock, and at the end of each of a
# slice's chains, and no chain may end on the first stage of a synchronizer,
# whose output would then leave the chip unsettled.

source [file join [file dirname [info script]] common.tcl]

open_stage global
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock domain
# A clock pin's net is followed back through buffers, inverters and clock
# gates to the port that drives it.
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [llength [input_pin $inst]] == 1} {
      set net [[lindex [input_pin $inst] 0] getNet]
    } else {
      return none
    }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set domain_of [dict create]
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict set domain_of $inst $domain
  dict lappend flops_by_domain $domain $inst
}
dict for {domain flops} $flops_by_domain {
  puts [format "domain %-10s %6d scan flops" $domain [llength $flops]]
}
foreach domain [dict keys $flops_by_domain] {
  if {$domain ni [dict keys $scan_domains]} {
    fail "scan flops clocked from $domain, which no chain takes"
  }
}

# Crossing first stages
# A flop whose data cone reaches a flop of another domain takes a crossing:
# a synchronizer's first stage behind its reset gate, or the register that
# takes held handshake data through a read multiplexer. Only the flops that
# could end a chain are searched, twelve gates deep.
proc crossing_sources {inst domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $::domain_of $source]} {
        if {[dict get $::domain_of $source] ne $domain} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock]} {
        continue
      }
      foreach iterm [input_pin $source] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  return 0
}

set first_stages [dict create]
proc first_stage {inst} {
  if {![dict exists $::first_stages $inst]} {
    dict set ::first_stages $inst [crossing_sources $inst [dict get $::domain_of $inst]]
  }
  return [dict get $::first_stages $inst]
}

# Serpentine order
proc serpentine {flops} {
  set band [dbu $::scan_band_height]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# Chain members
# Each chain is a list of elements: a scan flop, or a block instance with
# the index of the chain that it carries.
set chains [dict create]
dict for {domain spec} $scan_domains {
  lassign $spec first_chain count blocks
  set flops {}
  if {[dict exists $flops_by_domain $domain]} {
    set flops [serpentine [dict get $flops_by_domain $domain]]
  }
  set pieces [split_even $flops $count]
  for {set i 0} {$i < $count} {incr i} {
    set chain [expr {$first_chain + $i}]
    set members {}
    foreach name $blocks {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no block $name for chain $chain"
      }
      lappend members [list block $inst $i]
    }
    foreach inst [lindex $pieces $i] {
      lappend members [list flop $inst]
    }
    # A crossing's first stage moves away from the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
      set element [lindex $members $k]
      if {[lindex $element 0] ne "flop" || ![first_stage [lindex $element 1]]} {
        break
      }
    }
    if {$k != $last} {
      set members [concat [lrange $members 0 [expr {$k - 1}]] [lrange $members [expr {$k + 1}] end] [list [lindex $members $k]]]
    }
    dict set chains $chain [list $domain $members]
  }
}

# Connections
set undriven_before [dict create]
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [driver_of $net] eq "NULL"} {
    dict set undriven_before [$net getName] 1
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] net_$name]
    $bterm connect $net
  }
  return $net
}

# Removes whatever drives a net, such as the tie cell of an unused scan
# output, and returns the net.
proc clear_driver {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0 && [regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

set serial 0
proc new_net {stem} {
  incr ::serial
  return [odb::dbNet_create [ord::get_db_block] ${stem}_$::serial]
}

# The scan data that leaves an element, as a net that its next element reads
proc scan_output {element} {
  lassign $element kind inst index
  if {$kind eq "flop"} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net scan_qn]
    }
    return [$iterm getNet]
  }
  set iterm [$inst findITerm scan_out\[$index\]]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no scan_out\[$index\]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [new_net scan_link]
  $iterm connect $net
  return $net
}

proc scan_input {element} {
  lassign $element kind inst index
  if {$kind eq "flop"} {
    return [$inst findITerm SI]
  }
  set iterm [$inst findITerm scan_in\[$index\]]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no scan_in\[$index\]"
  }
  return $iterm
}

proc element_clock {element} {
  lassign $element kind inst
  if {$kind eq "flop"} {
    return [[$inst findITerm CLK] getNet]
  }
  return [[$inst findITerm clk] getNet]
}

proc element_domain {element} {
  return [clock_root [element_clock $element]]
}

# The latch holds the previous element's data through the high phase of its
# clock, so the next element, on another clock or behind another level's
# tree, can take it late. It stands beside the pin that it drives.
proc lockup {net clock near} {
  set master [[ord::get_db] findMaster $::lockup_master]
  incr ::serial
  set latch [odb::dbInst_create [ord::get_db_block] $master scan_lockup_$::serial]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  set out [new_net scan_lockup_q]
  [$latch findITerm Q] connect $out
  set box [$near getBBox]
  $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $latch setPlacementStatus PLACED
  incr ::lockups
  return $out
}

set lockups 0
dict for {chain entry} $chains {
  lassign $entry domain members
  if {$members eq ""} {
    fail "chain $chain has no member"
  }
  set net [port_net scan_in\[$chain\]]
  set previous ""
  set previous_domain $domain
  foreach element $members {
    set this_domain [element_domain $element]
    set iterm [scan_input $element]
    if {$previous ne "" && $this_domain ne $previous_domain} {
      set net [lockup $net [element_clock $previous] $iterm]
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [scan_output $element]
    set previous $element
    set previous_domain $this_domain
  }
  # A chain that leaves the level passes a lockup latch on its last clock,
  # so the next level, behind another clock tree, can take it late.
  if {$scan_out_lockup} {
    set net [lockup $net [element_clock $previous] [[lindex $previous 1] findITerm QN]]
  }

  # A buffer drives the scan output, so that a chain that ends on an output
  # register never ties two ports to one net.
  set old_net [clear_driver [port_net scan_out\[$chain\]]]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set out_net [new_net scan_out]
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $previous 1]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$block findBTerm scan_out\[$chain\]] connect $out_net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  set flops 0
  foreach element $members {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    }
  }
  puts [format "chain %d (%s): %d own scan flops, %d blocks" $chain $domain $flops \
    [expr {[llength $members] - $flops}]]
}
global_connect
puts "lockup latches: $lockups"

# Old links
# Buffers that placement put on the old links between blocks lose their
# driver with the restitching. We remove them, and the nets behind them, as
# long as nothing else hangs on those nets.
proc lone_buffer {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength [input_pin $inst]] == 1}]
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[driver_of $net] ne "NULL" || [dict exists $undriven_before [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![lone_buffer $inst]} {
        fail "net [$net getName] lost its driver but still feeds [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads $inst
    }
    foreach inst $loads {
      odb::dbInst_destroy $inst
      incr removed
    }
    set changed 1
  }
}
puts "buffers removed from old links: $removed"

save_stage stitched
