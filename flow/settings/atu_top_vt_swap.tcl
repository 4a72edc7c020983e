# VT SWAP STAGE (flow/vt_swap.tcl) at the top, on the second route stage's
# database, with every wire kept
# Setup paths under this slack (ps) on the stage's extraction are worked on,
# as at the partition.
set vt_swap_setup_margin 10.0
# A setup or slew swap stands only where the worst hold slack through the
# cell stays at the top's hold margin (ps) over both corners.
set vt_swap_hold_bar 10.0
# Threshold voltages from the slowest to the quickest
set vt_swap_order {R L SL}
# No swap to SLVT beyond this share of the cells (percent); the requirements
# allow 28.
set vt_swap_slvt_pct 10.0
set vt_swap_passes 4
# Drivers of pins over Liberty's slew limit (ps) take a quicker threshold
# voltage: the top's touch-up stage, which would repair them with buffers, is
# out of the chain until its route converges.
set vt_swap_slew_limit 320.0
set vt_swap_slew_passes 4
# Cells on hold paths under the target (ps) take a slower one. The final
# report of run top_route_07 read hold -11.1 ps at the fast corner at RAM
# inputs behind noc0_wready and noc1_wready, on paths of LVT and SLVT cells.
set vt_swap_hold_target 10.0
set vt_swap_hold_passes 8
