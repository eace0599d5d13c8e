# Well taps

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set block [ord::get_db_block]

# A tap also closes each row piece, so that the short rows beside macros and
# the keep-out get one even where they are narrower than the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reach
# We measure, in every row, how far its furthest site lies from a tap in its
# own row or in the rows above and below, which share its wells. Only taps
# over the row's own stretch count, so a tap across a macro never does.
set taps_by_row [dict create]
foreach inst [instances_of $tap_master] {
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_step [dbu $row_height]
set reach [dbu $tap_reach]
set short 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set y [$box yMin]
  set centres {}
  foreach neighbour [list [expr {$y - $row_step}] $y [expr {$y + $row_step}]] {
    if {[dict exists $taps_by_row $neighbour]} {
      foreach centre [dict get $taps_by_row $neighbour] {
        if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
          lappend centres $centre
        }
      }
    }
  }
  set centres [lsort -integer $centres]
  if {$centres eq ""} {
    set worst inf
  } else {
    set worst [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
    for {set i 1} {$i < [llength $centres]} {incr i} {
      set gap [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
      set worst [expr {max($worst, $gap / 2)}]
    }
  }
  if {$worst > $reach} {
    puts "row [$row getName] has sites beyond [format %.1f $tap_reach] um of a tap"
    incr short
  }
}
puts "taps: [llength [instances_of $tap_master]] in $rows rows, $short rows with sites out of reach"
if {$short > 0} {
  fail "$short rows have sites beyond the tap reach"
}

save_stage taps
