# CLOCK TREES
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_root_cells {u_fclk_mux.u_mux u_cclk_mux.u_mux}
set clock_unbalanced_nets {}
set clock_root_groups {}
set clock_wire_args {}

# Test muxes and the functional clock behind each: their sclk inputs are
# delayed until every tree's mean sclk arrival is within the tolerance (ps).
set sclk_test_muxes {u_fclk_mux.u_mux fclk u_cclk_mux.u_mux cclk}
set sclk_delay_cell BUFx2_ASAP7_75t_L
set sclk_balance_tolerance 10.0

# Hardened blocks' clock pins fed by a spine of their own (pin and clock),
# with its buffers, its groups of pins, its offset east of the pins (um) and
# its tolerance (ps)
# The partitions' sclk pins have a spine too: in a trial on run port_route_04's
# views (runs/top_place_04.rst) it took the worst clock pin slew from 403.6 to
# 257.8 ps, and added no delay, since the partitions' sclk registers already
# sit at the top's mean sclk arrival.
set block_clock_spines {fclk fclk sclk sclk}
set spine_cell BUFx12_ASAP7_75t_L
set spine_delay_cell BUFx4_ASAP7_75t_L
set spine_groups 4
set spine_offset 3.0
set spine_tolerance 10.0
# The partitions' registers lead the top's by 50 ps at the slow corner. With
# no lead, 1,055 paths from the partitions' AXI outputs through the top's R
# handshake logic missed by up to 148 ps in a trial on the tree-stage views,
# while the paths into the partitions kept at least 349 ps. The R handshake
# now takes rready into flops only (review X14), and a lead of 150 ps left
# the top's registers behind the partitions' AXI outputs 61 ps short of hold
# at the fast corner (trial on run port_route_03's views).
set spine_lead 50.0

# Macro clock pins farther than this (um) from the nearest register leaf's
# driver get a clock buffer of their own at the pin. On run top_place_05's
# tree stage the write-combining RAMs hung 31 to 104 um from their leaves'
# drivers: up to 314 ps of slew at the slow corner and 137 ps of wire delay,
# which made their inputs the worst hold endpoints (-131.8 ps before repair).
set macro_clock_reach 20.0

# RAM inputs short of the hold margin after the tree stage's repairs get
# delay cells ahead of them in the stage's second session
# (flow/macro_clock_top.tcl), one a round, while they keep this much setup
# slack (ps).
set macro_hold_cell BUFx2_ASAP7_75t_L
set macro_hold_rounds 6
set macro_hold_setup_keep 30.0

# Ahead of those, in the same session, RAM clock pins get delay cells while
# the RAM's inputs are short of the target and its outputs keep this much
# setup (ps); each cell gives about the step at the slow corner.
set macro_skew_cell BUFx4_ASAP7_75t_L
set macro_skew_target 40.0
set macro_skew_output_keep 100.0
set macro_skew_step 20.0
set macro_skew_per_round 3
set macro_skew_rounds 6

# Branch balancing after the tree. The builder left the top's fclk branches
# (250 clock gates and the free registers' leaves) with mean arrivals 185 ps
# apart, and its leaves up to 168 um tall. In a trial on run top_route_02's
# placement, moving registers more than 30 um from their leaf's middle and
# delay buffers ahead of the early branches (1,118 of them) put the top's own
# fclk registers within 52 ps of each other, against 145 ps as built, for
# 72 ps more insertion at the latest register.
set branch_balance_clocks {fclk}
set branch_balance_target latest
set clock_sink_reach 30.0
set branch_balance_tolerance 10.0
set branch_delay_cell BUFx2_ASAP7_75t_L

# TIMING REPAIR
# Hold keeps 10 ps over the bar, for the extracted parasitics and for the
# 4 to 6 ps that flat timing across the levels loses against the block alone.
set setup_margin 10
set hold_margin 10
# With the branches balanced and the R handshake taking rready into flops
# (review X14), setup repair at the tree stage took 8 minutes from -69.1 ps
# (TNS -8,160 ps) to -1.2 ps in a trial on run port_route_03's views. Hold
# repair there found 13,921 endpoints and had taken TNS from -175 to -58 ns
# after an hour, held at -106.6 ps by the partitions' AXI outputs into the
# top's registers with a spine lead of 150 ps, now 50.
set repair_setup 1
set repair_hold 1
# Hold repair at the top may use the kit's HB delay cells, which the
# platform's bar on every *xp* cell keeps out elsewhere: the top's hold misses
# come from the 5% derates on long clock paths that the two ends do not share
# (runs/top_place_04.rst), and run top_route_03's tree stage needed 5,294
# buffers of the smallest kind and 80 minutes to reach -72.1 ps. The bar
# stays on every other *xp* cell (the kit has them starting with A, C, H, I,
# M, N, O and X). In run top_place_05's trials they left hold at -53.4 ps
# (TNS -1.7 ns) against -74.5 ps (TNS -50.3 ns) with the smallest buffer, but
# took setup to -76.3 ps where they pad the NoC inputs: one HB4xp67 of run 1
# took 68.9 ps at the slow corner and 34.6 ps at the fast one, where hold is
# mended, so the padding costs setup twice over.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells {*xp*_ASAP7*}]
lappend dont_use_cells A*xp*_ASAP7* C*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
# Hold cells that the tree stage's trim may put in place of a hold cell, the
# quickest first: BUFx2, then HB1 to HB4 (34 to 68 ps at the fast corner with
# 20 ps of input slew and 5 fF of load, from the kit's fast Liberty through
# OpenSTA's report_dcalc, RVT). Each keeps the threshold voltage of the cell it
# replaces; a hold cell of another kind stays as it is.
set hold_trim_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_trim_setup_slack 60.0           ;# ps; hold cells on paths with less setup slack are tried
# Repair keeps slews 20% under Liberty's limit, since nets that the estimates
# call short come out longer once extracted.
set slew_margin 20
set eco_slew_margin 10                   ;# percent under Liberty's limit, for the extraction

# ROUTING
set routing_adjustment 0.25
# Each Vt's rows of implant need fillers of their own flavour
set filler_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}


# The test muxes at the trees' roots are fixed for the tree builder, which
# would otherwise clone them (flow/clock_roots_top.tcl).
source flow/clock_roots_top.tcl
