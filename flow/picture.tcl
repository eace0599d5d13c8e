# Picture of a placed or routed level, drawn by OpenROAD from the DEF
# Without a window only save_image's display options take effect, so we
# hide the rails and lower straps there, which would cover the cells.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_physical
read_def [require_file $build_dir/$stage.def]

set options [list -display_option {Layers/M1 false}]
if {$stage eq "routed"} {
  # The top's M8 and M9 mesh would cover the signals
  lappend options -display_option {Layers/M8 false} -display_option {Layers/M9 false}
}
save_image -width $picture_width {*}$options $build_dir/$stage.png
