# Picture of a placed or routed level, drawn by OpenROAD from the DEF
# Without a window only save_image's display options take effect, so we
# hide the rails and lower straps there, which would cover the cells.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_physical
read_def [require_file $build_dir/$stage.def]

set options {Layers/M1 false}
if {$stage eq "routed"} {
  # The top's M8 and M9 mesh and the slices' M6 straps cover the signals
  lappend options Layers/M8 false Layers/M9 false Misc/Instances/Physical false
}
save_image -width $picture_width -display_option $options $build_dir/$stage.png
