# Top settings, by stage

set design yorkton_attn

# Libraries
set vt_flavors {R L SL}
set sram_masters {}
set slice_dir $::env(SLICE_DIR)
set block_abstracts [list $slice_dir/attn_slice.lef]
set block_views [dict create \
  SS [list $slice_dir/attn_slice_SS.lib] \
  TT [list $slice_dir/attn_slice_TT.lib] \
  FF [list $slice_dir/attn_slice_FF.lib]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# Floorplan
set die_area [list 0 0 $top_width $top_height]
set core_area [list 1.08 1.08 [expr {$top_width - 1.08}] [expr {$top_height - 1.08}]]
set macro_halo 1.08

# Slices
# The north row runs west to east from u_slice_0 as drawn. The south row is
# mirrored about x and runs back from east to west, u_slice_4 under
# u_slice_3, so the scan chains pass from slice to slice in a ring. Every
# bank meets every lane through the crossbar at the centre, so the order
# does not change the crossbar's wiring.
set slice_sites [list \
  [list u_slice_0 [column_x 0] $north_row_y R0] \
  [list u_slice_1 [column_x 1] $north_row_y R0] \
  [list u_slice_2 [column_x 2] $north_row_y R0] \
  [list u_slice_3 [column_x 3] $north_row_y R0] \
  [list u_slice_4 [column_x 3] $south_row_y MX] \
  [list u_slice_5 [column_x 2] $south_row_y MX] \
  [list u_slice_6 [column_x 1] $south_row_y MX] \
  [list u_slice_7 [column_x 0] $south_row_y MX]]

# Monitor keep-out
set keepout [list $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set keepout_layers {M1 M2 M3 M4 M5 M6}

# Pins
# The fill stream enters the spine from the west and the results leave it
# to the east. The register port and its scan chain come down the channel
# between columns 1 and 2 from the north edge, and the clocks, resets and
# test controls come up the same channel from the south edge. The core scan
# chains start beside the fill port, where slice 0's chains begin, and end
# beside the results.
set pin_layers_horizontal M4
set pin_layers_vertical M5
set centre_channel [format "%.3f-%.3f" [expr {[column_x 1] + $slice_width + 1}] [expr {[column_x 2] - 1}]]
set spine_span [format "%.3f-%.3f" [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]]
set pin_groups [list \
  register {reg_* scan_in\\[8\\] scan_out\\[8\\]} top:$centre_channel \
  control  {clk rst_n scan_en test_mode}           bottom:$centre_channel \
  fill     {fill_* scan_in*}                        left:$spine_span \
  results  {res_* scan_out*}                        right:$spine_span]

# Routing
# Signals stop at M7, and M8 and M9 carry power alone.
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# Power grid
# The spine's cells get rails and M5 and M6 straps as in a slice. M7 runs
# across the whole die and lands on the slices' M6 supply pins. M8 and M9
# form the mesh under the bumps, which sit at about 50 um per rail.
# The cut pitches keep V6 and V8 arrays at the spacing that the rule deck
# asks for.
# The drop analysis feeds each slice's 47 mW at the middle of its M6 pin
# straps, so the whole current climbs to the bumps near the slice's centre
# line. With M8 and M9 at 25 um that read 5.2% against 2.5%. M8 and M9
# carry nothing else, so they run at 8 um. Over the slices M7 runs at
# 5.4 um, with a VSS strap on the centre line and VDD straps 2.7 um to
# either side. On the database after the tree that read 2.2% for VDD and
# 1.8% for VSS.
set grid_pin_layers M9
set rail_layers {M1 M2}
set core_straps {
  M5 {width 0.12 pitch 5.4 offset 1.2}
  M6 {width 0.288 pitch 5.4 offset 1.2}
  M7 {width 0.544 pitch 10.8 offset 2.0}
  M8 {width 1.6 pitch 8.0 offset 4.0}
  M9 {width 1.6 pitch 8.0 offset 4.0}
}
set core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
set macro_grids {
  slice {attn_slice} {
    halo {0 0}
    straps {M7 {width 0.544 pitch 5.4 offset 4.266}}
    connects {{M6 M7 0.078} {M7 M8}}
  }
}

# Scan
# The eight core chains each pass through the same chain of every slice in
# turn before their share of the top's core flops. reg_clk has a chain of
# its own.
set scan_flop_masters {DFFHQNx* DFFHQx4*}
set scan_master SDFHx1_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
# The slices' chains end in lockup latches of their own.
set scan_out_lockup 0
set scan_domains {
  clk {0 8 {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}}
  reg_clk {8 1 {}}
}
set scan_band_height 4.32

# Placement and repair
set place_density 0.70
# The fill path's registers take fill_valid and fill_data with less than
# 400 ps to spare once the tree's 5% derate on 770 ps of insertion is taken
# off the port budget, so they stay at the west end of the spine beside the
# fill pins. Their outputs then cross to the fill bus stage in a whole cycle.
# The result stream's pull credits take res_ready on the same kind of
# budget, and placed at the middle of the spine they missed by 22 ps at
# global route, 436 um from the pin. They and the pull request that they
# issue stay at the east end, and the request crosses back in a whole cycle.
set placement_regions [list \
  fill_entry [list 1.08 [expr {$spine_bottom + 2}] 25.08 [expr {$spine_top - 2}]] {u_fill.*} \
  result_exit [list [expr {$top_width - 25.08}] [expr {$spine_bottom + 2}] [expr {$top_width - 1.08}] \
    [expr {$spine_top - 2}]] {u_collect.credits* u_collect.grants* u_collect.pull*}]
# The chain links between slices are the longest wires at the top, and the
# routed wires took about 15 ps more than the estimates. Repair keeps 20 ps
# in hand for that.
set setup_margin 20

# Clock tree and repair after it
# The slices' clock pins are sinks of the tree, balanced by the insertion
# delay that their timing views give.
set cts_args {-max_skew 30}
# Hold is repaired with 10 ps in hand: with 5, the fill columns' paths into
# the spine came out at 6.9 ps in sign-off (run R12), under the 7.1 of R11.
set hold_margin 10
# Port registers more than 15 ps ahead of the mean clock arrival get up to
# five clock buffers of their own (about 30 ps each at SS).
set port_clock_window 15.0
set port_clock_buffer BUFx2_ASAP7_75t_R
set port_clock_buffers_max 5

# The slices' registers sit the latency in their abstracts behind their clock
# pins. Pins whose registers come more than 10 ps ahead of the mean get up
# to four clock buffers of their own.
set block_clock_latency [dict create attn_slice $slice_dir/attn_slice_SS.latency]
set block_clock_window 10.0
set block_clock_buffer BUFx4_ASAP7_75t_R
set block_clock_buffers_max 4

# Timing ECO
# Routing took 5 ps of hold from the scan inputs at FF, down to 5.2 ps, so
# the routed top is repaired again where its hold falls below 8 ps.
set eco_hold_floor 8

# Fill
set fill_masters {}
foreach vt $vt_flavors {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Picture
set picture_width 2400
