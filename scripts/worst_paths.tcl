# Ten worst paths of each class of the flat top, setup and hold

set paths_started [clock seconds]
set path_count 10

proc fold_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [regsub -all {\[\d+\]} [get_full_name $object] {[*]}]
  }
  return [lsort -unique $names]
}

# Ports of each class
foreach name {rst_n reg_rst_n} {
  if {[get_ports -quiet $name] eq ""} {
    stop "no reset port $name"
  }
}
set reset_ports [get_ports {rst_n reg_rst_n}]
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clock_names ne {clk reg_clk}} {
  stop "clocks $clock_names, not clk and reg_clk"
}

# A data input belongs to the input class when it carries an input delay,
# which shows as a clock domain at the port.
set input_ports {}
set unclocked_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {rst_n reg_rst_n}} {
    continue
  }
  if {[llength [get_property $port clock_domains]]} {
    lappend input_ports $port
  } else {
    lappend unclocked_ports $port
  }
}
if {![llength $input_ports]} {
  stop "no data input has an input delay"
}

set registers(clk) [all_registers -clock clk]
set registers(reg_clk) [all_registers -clock reg_clk]
foreach clock {clk reg_clk} {
  if {![llength $registers($clock)]} {
    stop "no register on $clock"
  }
}

# Classes, each a list of path searches
set classes {
  clk      "register to register within clk"
  reg_clk  "register to register within reg_clk"
  input    "from a data input with an input delay"
  output   "to an output port"
  crossing "between clk and reg_clk, under their set_max_delay bounds"
  reset    "from rst_n and reg_rst_n"
  reg_rst  "from reg_rst_n"
  rst_reg  "from rst_n to the reg_clk registers"
}
set searches(clk) [list [list -from $registers(clk) -to $registers(clk)]]
set searches(reg_clk) [list [list -from $registers(reg_clk) -to $registers(reg_clk)]]
set searches(input) [list [list -from $input_ports]]
set searches(output) [list [list -to [all_outputs]]]
set searches(crossing) [list \
  [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  [list -from [get_clocks reg_clk] -to [get_clocks clk]]]
set searches(reset) [list [list -from $reset_ports]]
set searches(reg_rst) [list [list -from [get_ports reg_rst_n]]]
set searches(rst_reg) [list [list -from [get_ports rst_n] -to $registers(reg_clk)]]

# Endpoints of a class with a timed path of each check, counted in full
proc class_endpoints {class min_max} {
  set ends {}
  foreach search $::searches($class) {
    foreach end [find_timing_paths {*}$search -path_delay $min_max \
      -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $end endpoint]]
    }
  }
  return [llength [lsort -unique $ends]]
}

# A search returns up to ten paths of each path group, so the rows of a class
# are merged and cut to its ten worst.
proc class_paths {class min_max} {
  set found {}
  foreach search $::searches($class) {
    foreach end [find_timing_paths {*}$search -path_delay $min_max \
      -group_path_count $::path_count -endpoint_path_count 1] {
      lappend found [list [get_property $end slack] [get_property $end required] \
        [get_property $end arrival] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$::path_count - 1}]]
}

# Report
set own_check [dict get {SS setup TT setup FF hold} $corner]
set path_lines [list \
  "worst paths of yorkton_attn, mode $mode, corner $corner" \
  "constraints  $::env(SDC_FILE)" \
  "the $path_count worst endpoints of each class with one path each, times in ps" \
  "the corner's own check is $own_check, and the other is given as well" \
  "" "class     paths"]
foreach {class text} $classes {
  lappend path_lines [format "%-8s  %s" $class $text]
}
lappend path_lines "" "data inputs with an input delay: [join [fold_names $input_ports] { }]"
if {[llength $unclocked_ports]} {
  lappend path_lines "data inputs without one, in no class: [join [fold_names $unclocked_ports] { }]"
}
lappend path_lines "registers and macros: [llength $registers(clk)] on clk, [llength $registers(reg_clk)] on reg_clk" \
  "a path can be listed in two classes, such as rst_n to an output port, or a port delayed on one clock to a register on the other" \
  "endpoints with a timed path, setup and hold: reg_rst [class_endpoints reg_rst max] and\
 [class_endpoints reg_rst min], rst_reg [class_endpoints rst_reg max] and [class_endpoints rst_reg min]"

set tables 0
foreach check {setup hold} {
  set min_max [dict get {setup max hold min} $check]
  foreach {class text} $classes {
    set rows [class_paths $class $min_max]
    lappend path_lines "" "$check, $class, $text"
    if {![llength $rows]} {
      lappend path_lines "  no timed path"
      incr tables
      continue
    }
    set width [string length startpoint]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row 3]])}]
    }
    set row_format "%9s %9s %9s  %-${width}s  %s"
    lappend path_lines [format $row_format slack required arrival startpoint endpoint]
    foreach row $rows {
      lassign $row slack required arrival start end
      lappend path_lines [format $row_format [format %.1f $slack] [format %.1f $required] \
        [format %.1f $arrival] $start $end]
    }
    incr tables
  }
}
lappend path_lines "" "tables written  $tables in [expr {[clock seconds] - $paths_started}] s"

set report [open $::env(PATH_REPORT) w]
foreach line $path_lines {
  puts $report $line
}
close $report
