# Slice settings, by stage

set design attn_slice

# Libraries
set vt_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64}
set block_abstracts {}
set block_views {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# Floorplan
set die_area [list 0 0 $slice_width $slice_height]
set core_area [list $slice_margin $slice_margin \
  [expr {$slice_margin + $slice_core_width}] [expr {$slice_margin + $slice_core_height}]]

# Macros, west to east along the north edge
# Each pair faces a shared channel, and the checksum macro faces the lane
# logic. The pin edge of a fakeram is its west edge in R0.
set macro_columns {
  {*u_key0*  MY}
  {*u_key1*  R0}
  {*u_val0*  MY}
  {*u_val1*  R0}
  {*u_check* MY}
}
set macro_channel 14.04
set macro_gap 1.08
set macro_halo 1.08
# We hold the channels' standard-cell density down so that hold repair
# finds room for about five buffers on every macro input.
set channel_max_density 55

# Port groups along the spine-facing edge
# The north row stands as drawn, so that edge is the south one. The bank
# group lies west of the pin-free strip, under the key channel. The others
# lie east of it, the fill port nearest the macros and the results last.
set pin_edge bottom
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_groups {
  bank    {rd_* inj_* bank_rdata*}                                 west
  fill    {fill_*}                                                 east
  control {clk rst_n scan_en test_mode scan_in* scan_out*}         east
  lane    {lane_* tol_*}                                           east
  results {res_* out_* score_flag*}                                east
}
set pin_corner 2.0
set pin_stretch(west) [list $pin_corner $slice_strip_start]
set pin_stretch(east) [list $slice_strip_end [expr {$slice_width - $pin_corner}]]

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# Power grid
# The top lands on the M6 straps from M7, so they double as supply pins.
# M5 runs across the macros too, where it picks up their M4 supply bars.
set grid_pin_layers M6
set rail_layers {M1 M2}
# M5 straps stand every 2.7 um: at 5.4 um the static drop reached 0.59%
# of the supply at the leaf clock buffers, against 0.5%, most of it along
# the rails and the via stacks between the straps.
set core_straps {
  M5 {width 0.12 pitch 2.7 offset 1.2}
  M6 {width 0.288 pitch 5.4 offset 1.2}
}
set core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set macro_grids {
  sram {fakeram_.*} {
    halo {1.08 1.08}
    straps {M5 {width 0.12 pitch 2.7 offset 0.6}}
    connects {{M4 M5} {M5 M6}}
  }
}

# Scan
# Each domain takes a run of chains, here all eight on clk.
set scan_flop_masters {DFFHQNx* DFFHQx4*}
set scan_master SDFHx1_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
# Every chain leaves the slice through a lockup latch, so the top or the
# next slice may clock it late.
set scan_out_lockup 1
set scan_domains {clk {0 8 {}}}
set scan_band_height 4.32

# Placement and repair
set place_density 0.70
set setup_margin 0

# Clock tree and repair after it
# The SRAMs' clock pins are left out of the tree and each joined after it
# to a buffer of its own at the leaves' depth. Hold is repaired with 10 ps
# in hand, since the slice loses 4 to 6 ps of hold when the top times it flat.
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_R
set cts_args {-max_skew 30}
set hold_margin 10

# Timing ECO
# Routing can take some of that hold back, as it took 7 ps at an SRAM's data
# input in one build, so the routed slice is repaired again where its hold
# falls below 8 ps.
set eco_hold_floor 8

# Fill
# Each flavour's cells need fill of the same implant beside them.
set fill_masters {}
foreach vt $vt_flavors {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Picture
set picture_width 1600
