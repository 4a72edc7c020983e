# SYNTHESIS
set top atu_top
set black_boxes {atu_port}
set black_box_parameters {WINDOWS}
set synth_vts {L R SL}
set synth_period_ps 700                 ;# fclk less the flop overhead, OCV and uncertainty

# FLOORPLAN
# Eight port strips stacked north to south on the west (PHY) edge, port 0 at
# the north, the logic column east of them and the write-combining macros on
# the east edge. Strip and macro origins are kept on the 48 nm M4 grid, so the
# partitions' and macros' pins fall on the top's tracks.
set strip_count 8
set strip_west 5.4
set strip_channel 5.4                   ;# between strips, at most 12
set spine_gap 5.4                       ;# fclk spine between strips and logic column
set logic_width 90.0                      ;# half the top's cells are the NoC read return's hold lines
set margin_y 2.7
set margin_east 5.4
set core_margin 1.08
set track_grid 0.048
set target_utilization 53

# Write-combining macros, north to south: u_noc0 beside ports 0 to 3, u_noc1 beside 4 to 7
set macro_order {fakeram7_64x256}
set pin_channel 10.8                    ;# placement-blocked, west of each macro, at most 12
set macro_halo_north 1.08
# The memory grid's halo cuts the core's M5 straps 0.8 um below each macro, so
# the rows there had rails that no strap reached: cells in them drew their
# current along 15 um of M1 and M2 rail, and read 25 mV of drop (own IR check
# on run top_route_02). Those rows stay empty.
set macro_halo_south 1.08
set max_channel 12.0

# Pins. Each port's link pins sit level with the same pin of its strip; the rest
# are on the east edge, north to south.
set pin_layer M4
set link_ports {lclk5 lclk4 lrst_n rate_sel rate_ack rx_* tx_*}
set east_north_groups {{noc0_aw*} {noc0_w*} {noc0_b*} {noc0_ar*} {noc0_r*}}
set east_middle_groups {{fclk frst_n} {cclk crst_n reg_*} {sclk test_mode scan_en scan_in* scan_out*}}
set east_south_groups {{noc1_aw*} {noc1_w*} {noc1_b*} {noc1_ar*} {noc1_r*}}
set west_pin_groups {{p*}}
set east_pin_groups [concat $east_north_groups $east_middle_groups $east_south_groups]

# Routing layers; only M7 crosses a partition
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# POWER GRID
# M7 straps over the strips join their M5 and M6 supply pins, and an M8 and M9
# mesh spreads the bump current. Cuts from V6 up are set apart by hand, since
# the generator's default arrays break the via spacing rules there.
set grid_pins {M9}
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7}
set m7_strap {-width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7}
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0}
set v6_cut_pitch 0.078
# M8 and M9 carry only the supply. A strap may be 2 um wide at most, and one of
# 1 um or more keeps 1 um from its neighbour, so each rail has a 1.4 um strap
# every 5 um: 2.8 um of metal in 10 um, against 1.6 um before, when the mesh
# gave about half the drop at the partitions' pins (own IR check, run
# top_route_02).
set m8_strap {-width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.25}
set m9_strap {-width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.25}
set v7_cut_pitch 0.1
set v8_cut_pitch 0.114

# Bumps of each rail 50 um apart, on pads of 16 um. A rail whose nearest row
# or column of bumps lies more than 0.75 of a pitch from a die edge gets an
# extra row or column along that edge: without one, the south strip's macros
# were 44 um from the nearest ground bump and read 28.8 mV of ground bounce
# (own IR check, run top_route_02).
set bump_pitch 50.0
set bump_pad 16.0
set bump_edge_reach 0.75

# SCAN
set scan_exclude {}
set scan_chains {
  {scan_in[32] scan_out[32]}
  {scan_in[33] scan_out[33]}
  {scan_in[34] scan_out[34]}
  {scan_in[35] scan_out[35]}
}

# PLACEMENT
# The top's cells cover about a third of the area that the partitions and
# macros leave, but at 0.62 the NoC's queue registers sat at 62 to 76% in 20 um
# bins beside the write-combining RAMs once the trees and hold cells were in,
# and that patch held the global route's congestion and every violation left
# after the detailed route's seventh pass (runs top_route_05 and top_place_08).
set place_density 0.50
set tap_distance 25
# Each constant's load gets a tie cell of its own within this distance (um),
# in place of synthesis's one tie cell for the whole top (flow/place.tcl).
set tie_separation 1.0

# CLOCK TREES
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
