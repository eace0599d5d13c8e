# Flat timing of the top with every slice copy, at one corner in one mode

set session_started [clock seconds]
set scripts_dir [file dirname [info script]]
set flow_dir [file join [file dirname $scripts_dir] flow]

proc stop {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {PLATFORM_DIR SLICE_DIR CORNER MODE SDC_FILE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF
  PENDING SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set platform_dir $::env(PLATFORM_DIR)
if {$corner ni {SS TT FF}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
foreach name {SDC_FILE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF PENDING} {
  if {![file readable $::env($name)]} {
    stop "missing $name $::env($name)"
  }
}

# Libraries
# Each level's settings are read in an interpreter of their own, since both
# files set the same names.
set vt_flavors {}
set sram_masters {}
foreach level {yorkton_attn attn_slice} {
  set settings [interp create]
  if {[catch {
    $settings eval [list source [file join $flow_dir unit_plan.tcl]]
    $settings eval [list source [file join $flow_dir $level config.tcl]]
    lappend vt_flavors {*}[$settings eval {set vt_flavors}]
    lappend sram_masters {*}[$settings eval {set sram_masters}]
  } message]} {
    stop "flow settings of $level: $message"
  }
  interp delete $settings
}

set libraries {}
foreach vt [lsort -unique $vt_flavors] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set matches [lsort [glob -nocomplain \
      $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]]
    if {$matches eq ""} {
      stop "no $group library for $vt at $corner"
    }
    lappend libraries [lindex $matches 0]
  }
}
# The fakeram views are typical only, so the same file serves every corner.
foreach name [lsort -unique $sram_masters] {
  lappend libraries $platform_dir/lib/NLDM/$name.lib
}
foreach path $libraries {
  if {![file readable $path]} {
    stop "missing library $path"
  }
  read_liberty $path
}

# Netlists
# No LEF is read, so the slices stay hierarchical instances of the slice's
# own netlist and each copy can take the slice's parasitics under its path.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design yorkton_attn]} {
  stop "yorkton_attn does not link"
}

set all_copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "attn_slice"} {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is linked as a box, not from the slice netlist"
    }
    lappend all_copies [get_full_name $cell]
  }
}
set all_copies [lsort $all_copies]
if {[llength $all_copies] != 8} {
  stop "the top holds [llength $all_copies] slices, not eight"
}
# SLICE_COPIES narrows the copies that take parasitics, for the failure test.
set copies $all_copies
if {[info exists ::env(SLICE_COPIES)]} {
  set copies $::env(SLICE_COPIES)
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  if {$copy ni $all_copies} {
    stop "$copy is no slice of the top"
  }
  read_spef -path $copy $::env(SLICE_SPEF)
}

# Annotation
# A driver whose net reaches no load has no wire, so the extraction leaves it
# out. Such drivers are counted apart, and every other missing or partial
# net fails.
proc drives_load {pin} {
  set cell [get_full_name [get_property $pin instance]]
  foreach edge [get_timing_edges -from $pin] {
    if {[get_full_name [get_property [get_property $edge to_pin] instance]] ne $cell} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
    set missing_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      stop "annotation report names an unknown pin $name"
    }
    if {$section eq "missing" && ![drives_load $pin]} {
      incr dangling
    } else {
      lappend $section $name
    }
  } elseif {[string trim $line] ne ""} {
    stop "unread line of the annotation report: $line"
  }
}
if {![info exists missing_count] || ![info exists partial_count]} {
  stop "the annotation report lacks its counts"
}
if {[llength $missing] + $dangling != $missing_count || [llength $partial] != $partial_count} {
  stop "the annotation report lists fewer drivers than it counts"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Results
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max
report_checks -path_delay min

set key "yorkton_attn.flat_timing.$mode.$corner"
set pending [open $::env(PENDING)]
set pending_rows [split [read $pending] \n]
close $pending
set listed 0
foreach row $pending_rows {
  if {[lindex [regexp -inline {^\S+} $row] 0] eq $key} {
    set listed 1
  }
}

set lines [list \
  "flat timing of yorkton_attn, mode $mode, corner $corner" \
  "constraints           $::env(SDC_FILE)" \
  "slice copies          [llength $copies] of [llength $all_copies] with parasitics" \
  [format "setup worst slack  %10.1f ps" $setup_worst] \
  [format "setup total        %10.1f ps" $setup_total] \
  [format "hold worst slack   %10.1f ps" $hold_worst] \
  [format "hold total         %10.1f ps" $hold_total] \
  [format "unannotated        %10d" [llength $missing]] \
  [format "partly annotated   %10d" [llength $partial]] \
  [format "drivers of no load %10d" $dangling] \
  [format "session time       %10d s" [expr {[clock seconds] - $session_started}]]]
foreach name [lrange [concat $missing $partial] 0 9] {
  lappend lines "  no parasitics at $name"
}

set failures 0
if {[llength $missing] || [llength $partial]} {
  lappend lines "FAIL $key: incomplete parasitics"
  incr failures
}
if {$setup_worst < 0 || $hold_worst < 0} {
  if {$listed} {
    lappend lines "OPEN $key: negative slack, listed in $::env(PENDING)"
  } else {
    lappend lines "FAIL $key: negative slack"
    incr failures
  }
}
if {!$failures && !($setup_worst < 0 || $hold_worst < 0)} {
  lappend lines "PASS $key"
}

set summary [open $::env(SUMMARY) w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# Worst paths of each class
# The report is a record beside the verdict, written by the sessions that ask
# for it.
if {[info exists ::env(PATH_REPORT)] && $::env(PATH_REPORT) ne ""} {
  source [file join $scripts_dir worst_paths.tcl]
}

# Bank paths
# The functional sessions also trace the bank access pipeline and time it.
if {[info exists ::env(BANK_PATHS)] && $::env(BANK_PATHS) ne ""} {
  source [file join $scripts_dir bank_paths.tcl]
  incr failures $bank_failures
}

exit [expr {$failures ? 1 : 0}]
