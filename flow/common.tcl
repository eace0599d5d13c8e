# Shared set-up for every stage: settings, libraries and stage databases

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]

source [file join $flow_dir unit_plan.tcl]
source [file join $flow_dir $level config.tcl]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Library views
proc library_files {corner} {
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain \
        $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]]
      if {$matches eq ""} {
        fail "no $group library for $vt at $corner"
      }
      lappend files [lindex $matches 0]
    }
  }
  foreach name $::sram_masters {
    lappend files [require_file $::platform_dir/lib/NLDM/$name.lib]
  }
  if {[dict exists $::block_views $corner]} {
    foreach path [dict get $::block_views $corner] {
      lappend files [require_file $path]
    }
  }
  return $files
}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $::sram_masters {
    read_lef $::platform_dir/lef/$name.lef
  }
  foreach path $::block_abstracts {
    read_lef [require_file $path]
  }
}

proc read_timing {corner} {
  foreach path [library_files $corner] {
    read_liberty $path
  }
}

proc apply_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The clock tree rides on M5 and above, so we estimate its wires there
  # rather than with the platform's averaged clock value.
  set_wire_rc -clock -layer M5
}

# Stage databases
proc open_stage {stage {corner SS}} {
  read_physical
  read_timing $corner
  read_db [require_file $::build_dir/$stage.odb]
  set_dont_use $::dont_use
}

# Setup and hold repair see the slow and the fast corner together. The
# fakeram views are typical only, so the same file serves both corners.
set repair_corners {SS FF}

proc open_stage_corners {stage} {
  read_physical
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach path [library_files $corner] {
      read_liberty -corner $corner $path
    }
  }
  read_db [require_file $::build_dir/$stage.odb]
  set_dont_use $::dont_use
}

proc corner_slack {corner min_max} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc slack_lines {} {
  set lines {}
  foreach check {setup hold} min_max {max min} {
    foreach scene [sta::scenes] {
      set name [$scene name]
      lappend lines [format "%-21s %8.1f ps" "$check slack $name" \
        [expr {1e12 * [corner_slack $name $min_max]}]]
    }
  }
  return $lines
}

# Repair sessions time the functional mode and, where the level has one, the
# scan shift mode, whose scan ports the functional constraints leave without
# hold. The shift mode's scenes take the corner's name with _shift.
proc read_mode_constraints {} {
  read_sdc -mode func [require_file $::env(SDC_FILE)]
  if {[info exists ::env(SHIFT_SDC_FILE)]} {
    read_sdc -mode shift [require_file $::env(SHIFT_SDC_FILE)]
    foreach corner $::repair_corners {
      if {[sta::find_scene ${corner}_shift] eq "NULL"} {
        define_scene ${corner}_shift -mode shift -liberty [library_files $corner]
      }
    }
  }
  set_mode func
  apply_wire_values
}

# The port budgets count from the register that lies nearest the mean clock
# arrival when the constraints are read. Read before a stage has its
# parasitics, the latencies leave out the tree's wires (the routed top: a
# mean of 406 ps at SS without them, 695 ps with them), and the register so
# chosen lay 30 ps ahead of the mean once the wires were counted, which the
# flow took as slack on every port path and sign-off did not (run R12). A
# stage therefore reads its constraints again once its parasitics are there,
# and makes the parasitics again for the port loads that they set.
proc read_constraints_again {parasitics} {
  read_mode_constraints
  {*}$parasitics
}

proc read_constraints {} {
  read_sdc [require_file $::env(SDC_FILE)]
  apply_wire_values
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb"
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
