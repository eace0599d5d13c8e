# Unit geometry shared by both levels, in microns
#
# The slice outline comes first, since the top is built around eight copies
# of it. Both levels read this file, so the slice can keep its port groups
# clear of the keep-out that it faces in column 1.

set site_width 0.054
set row_height 0.27

# Slice outline
# The core is sized from the placed area of the slice (cells, taps and
# macros, as the last placement's summary gives it, plus 3% for the clock
# tree and the hold buffers still to come) at 62% use. At W = 4 the placement
# gave 10,275 um2 of cells, 117 of taps and 6,320 of macros. Its shape
# then follows from the top: four columns and two rows of slices around a
# 120 um spine must fill a 2.5:1 outline. With w and h the core's width and
# height, that gives w = 1.25 h + c, where c collects the margins, channels
# and spine, and w h must equal the core area.
set slice_placed_area 17200.0
set slice_utilization 0.62
set slice_margin 1.08
set spine_height 120.0
set column_channel 12.0
set die_margin_y 1.08
set die_margin_x_least 2.16
set die_aspect 2.5

set slice_core_area [expr {$slice_placed_area / $slice_utilization}]
set shape_offset [expr {(2 * $slice_margin + $die_aspect * $spine_height + 2 * $die_aspect * $die_margin_y
  - 3 * $column_channel - 2 * $die_margin_x_least) / 4.0}]
set slope [expr {$die_aspect / 2.0}]
set core_height [expr {(-$shape_offset + sqrt($shape_offset ** 2 + 4 * $slope * $slice_core_area)) / (2 * $slope)}]
set slice_core_rows [expr {int(floor($core_height / $row_height))}]
set slice_core_sites [expr {int(floor(($slope * $slice_core_rows * $row_height + $shape_offset) / $site_width))}]
set slice_core_width [expr {$slice_core_sites * $site_width}]
set slice_core_height [expr {$slice_core_rows * $row_height}]
set slice_width [expr {$slice_core_width + 2 * $slice_margin}]
set slice_height [expr {$slice_core_height + 2 * $slice_margin}]

# Spine height
#
# Beside the keep-out, each 40 um band carries its row's west slice (576
# link wires plus its result and address wires) and half the fill bus,
# about 760 wires. At the die centre the spine carries the 2,304 link wires,
# the 256-bit fill bus, the west lanes' results and the bank addresses,
# about 2,850 wires.
#
# The technology LEF draws M4 and M6 at 0.048 and 0.064 um of pitch, which
# is 36.5 tracks per um of height. Power straps take about 15% and we plan
# for 70% use, which leaves 21.7 wires per um. The centre then needs 131 um
# of M4 and M6, and a spine of 120 um leaves the rest to M2, which the spine's
# cells share. A 40 um band offers 868 wires on M4 and M6 for its 760.

# Top outline
# The height follows from the two rows and the spine. The width follows
# from the 2.5:1 outline, and what is left beside the four columns becomes
# the east and west margins.
set top_height [expr {2 * $slice_height + $spine_height + 2 * $die_margin_y}]
set top_height [expr {ceil($top_height / $row_height) * $row_height}]
set placement_step 0.432
set top_width [expr {ceil($die_aspect * $top_height / $placement_step) * $placement_step}]
set die_margin_x [expr {($top_width - 4 * $slice_width - 3 * $column_channel) / 2}]
if {$die_margin_x < 1.0} {
  error "four columns of slices do not fit a $top_width um wide die"
}

# Slice origins
# The north row stands as drawn, with its ports on its south edge. The
# south row is mirrored about x, so its ports face north into the spine.
# x steps by 0.432 um, a common multiple of the site width and the M5
# pitch, so that every copy's pins stay on the top's tracks. The column
# pitch is rounded down to that step, so no channel is wider than planned.
set column_pitch [expr {floor(($slice_width + $column_channel) / $placement_step + 1e-9) * $placement_step}]
set column_origin [expr {floor(($top_width - 4 * $slice_width - 3 * ($column_pitch - $slice_width))
  / 2 / $placement_step) * $placement_step}]
proc column_x {column} {
  return [expr {$::column_origin + $column * $::column_pitch}]
}
set north_row_y [expr {floor(($top_height - $die_margin_y - $slice_height) / $row_height) * $row_height}]
set south_row_y [expr {ceil($die_margin_y / $row_height) * $row_height}]
set spine_bottom [expr {$south_row_y + $slice_height}]
set spine_top $north_row_y

# Monitor keep-out
set keepout_size 40.0
set keepout_x [expr {$top_width / 3.0 - $keepout_size / 2}]
set keepout_y [expr {$top_height / 2.0 - $keepout_size / 2}]

# Pin-free strip of the slice
# Column 1 faces the keep-out across the spine. We widen the shadow of the
# keep-out by a clearance on each side, so that the wires of a port group
# never have to squeeze past its corner, and keep every slice's pins out of
# that strip of its spine-facing edge.
set keepout_clearance 8.0
set slice_strip_start [expr {$keepout_x - [column_x 1] - $keepout_clearance}]
set slice_strip_end [expr {$keepout_x + $keepout_size - [column_x 1] + $keepout_clearance}]
