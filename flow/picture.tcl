# Picture of a placed level, drawn by OpenROAD from the DEF
# Without a window only save_image's display options take effect, so we
# hide the rails and lower straps there, which would cover the cells.

source [file join [file dirname [info script]] common.tcl]

read_physical
read_def [require_file $build_dir/placed.def]


save_image -width $picture_width -display_option {Layers/M1 false} $build_dir/placed.png
