# Scan flop swap
# Every plain rising-edge flop becomes an SDFH of the same threshold flavor
# with its scan enable on scan_en. The chains are stitched only after global
# placement, so the scan inputs stay open until then. Flops with an
# asynchronous set or reset (the reset synchronizers) keep their cells and
# stay out of scan.

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  fail "the design has no scan_en port"
}

proc flavor_of {master_name} {
  return [lindex [split $master_name _] end]
}

proc scan_master_for {master_name} {
  set name [string map [list _R _[flavor_of $master_name]] $::scan_master]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no scan flop $name for $master_name"
  }
  return $master
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set inverted 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set match 0
  foreach pattern $scan_flop_masters {
    if {[string match $pattern $master_name]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }

  set name [$inst getName]
  set clock [net_of $inst CLK]
  set data [net_of $inst D]
  set inverted_out [net_of $inst QN]
  set true_out [net_of $inst Q]
  set master [scan_master_for $master_name]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  connect $flop CLK $clock
  connect $flop D $data
  connect $flop SE $scan_enable

  # A flop with a true output gets an inverter behind QN, since the scan
  # flop has only QN.
  if {$true_out ne "NULL"} {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_[flavor_of $master_name]]
    set inner [odb::dbNet_create $block ${name}_qn]
    connect $flop QN $inner
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
    connect $inverter A $inner
    connect $inverter Y $true_out
    incr inverted
  } else {
    connect $flop QN $inverted_out
  }
  dict incr counts $master_name
  incr swapped
}
global_connect

dict for {master count} $counts {
  puts [format "swapped %6d %s" $count $master]
}
puts "scan flops: $swapped, with an output inverter: $inverted"

# Sequential cells left out of scan
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
    dict incr kept $master_name
  }
}
dict for {master count} $kept {
  puts [format "not scanned %6d %s" $count $master]
}
if {$swapped == 0} {
  fail "no flop was swapped"
}

save_stage scan
