# SYNTHESIS
set top atu_port
set black_boxes {}
set black_box_parameters {}
set synth_vts {L R SL}
set synth_period_ps 700                 ;# fclk less the flop overhead, OCV and uncertainty

# FLOORPLAN
# The strip is set so that cells, taps and macros of the routed partition fill
# 53% of the core, in the plan's 5:1 shape. At RTL freeze it was 283.716 um
# wide (52.6% on run port_route_02); the routed partition of run port_route_06
# filled 53.5% of that core (8,500 um2 with its clock tree, hold cells and
# touch-up buffers), so the strip is 60 sites wider: a core of
# 284.796 x 56.43 um (16,071 um2) holds that area at 52.9%.
# The macros stand on the die's south edge, below the first row, where their
# M4 pins fall on the track grid.
set die_width 286.956
set die_height 57.51
set core_margin_x 1.08
set core_margin_y 0.54
set target_utilization 53

# Macro row at the link-to-fabric boundary, listed west to east
set macro_order {fakeregfile_128x64 fakeregfile_64x64}
set macro_row_west 96.0                 ;# west edge of the first pin channel
set pin_channel 10.8                    ;# placement-blocked, west of each macro, at most 12
set macro_halo_north 1.08
set max_channel 12.0

# Pin groups, each listed north to south in data-flow order
set pin_layer M4
set west_pin_groups {
  {rx_valid rx_ready rx_np_ready rx_sop rx_eop rx_data*}
  {lclk5 lclk4 lrst_n rate_sel rate_ack}
  {tx_valid tx_ready tx_sop tx_eop tx_data*}
}
set east_pin_groups {
  {axi_aw*}
  {axi_w*}
  {axi_b*}
  {fclk frst_n}
  {axi_ar*}
  {axi_r*}
  {cclk crst_n reg_*}
  {sclk test_mode scan_en scan_in* scan_out*}
}

# Routing layers of the partition; the top alone uses M7
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# POWER GRID
# M5 and M6 straps are the supply pins that the top's M7 straps land on.
set grid_pins {M5 M6}
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7}
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0}

# SCAN
# The link clock mux's enable flops run on falling edges and stay plain.
set scan_exclude {u_lclk_mux.u_en*}
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
}

# PLACEMENT
set place_density 0.62
set tap_distance 25

# CLOCK TREES
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
