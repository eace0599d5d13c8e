# Synthesis of one level with gatesyn. attn_slice is built alone with its
# SRAMs as macros. yorkton_attn is built with the slices as black boxes, timed
# by the slice's Liberty view once there is one.

# Level, output folder, optional slice view, sources
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
set slice_lib ""
if {[lindex $sources 0] eq "-slice_lib"} {
  set slice_lib [lindex $sources 1]
  set sources [lrange $sources 2 end]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $env(FLOW_HOME)/platforms/asap7
set report_dir $out_dir/synth
file mkdir $report_dir

set_thread_count 4

# Libraries
# The cells come first, since the first library sets the time unit. They are
# in ps, while the SRAMs' and the slice's views are in ns.
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libs
if {$level eq "attn_slice"} {
  read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
}
if {$slice_lib ne ""} {
  read_liberty $slice_lib
}

# Barred cells
# Flops stay on DFFHQN, whose scan twin SDFHx1 replaces them in the layout, so
# the Q-output and falling-edge flops go. Latches, scan flops and every clock
# gate but the one the RTL and the gating use go too. The reset synchronizers
# keep DFFASRHQNx1, which scan leaves alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Wires
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Registers
# Registers keep their names and polarity, equal and constant ones included,
# so that the sign-off RTL check and eqcheck can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating
set_clock_gating -cells ICGx1_ASAP7_75t_R -auto

# Design
if {$level eq "attn_slice"} {
  read_rtl -top attn_slice -ignore_assertions $sources
} else {
  read_rtl -top yorkton_attn -ignore_assertions -blackbox attn_slice $sources
}
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

synthesize -stages $report_dir/hints
write_hints $report_dir/hints

# Results
write_netlist $out_dir/synth.v
write_register_record $report_dir/registers.tsv
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 2000 -format end > $report_dir/timing_ends.txt
report_checks -path_count 10 > $report_dir/timing_paths.txt

# Cells by type and threshold
set by_type [dict create]
set by_vt [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr by_type $ref
  incr total
  switch -regexp -- $ref {
    {_ASAP7_75t_L$} { dict incr by_vt LVT }
    {_ASAP7_75t_R$} { dict incr by_vt RVT }
    {_ASAP7_75t_SL$} { dict incr by_vt SLVT }
    default { dict incr by_vt other }
  }
}
set counts [open $report_dir/cells.txt w]
puts $counts "level $level"
puts $counts "cells $total"
dict for {vt count} $by_vt {
  puts $counts [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $counts ""
foreach {ref count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {
  puts $counts [format "%-32s %7d" $ref $count]
}
close $counts

set summary [open $report_dir/timing.txt w]
puts $summary "level $level"
puts $summary "period_ps [get_property [get_clocks clk] period]"
puts $summary "worst_setup_slack_ps [worst_slack -max]"
puts $summary "total_negative_slack_ps [total_negative_slack -max]"
close $summary
