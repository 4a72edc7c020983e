# VT SWAP STAGE (flow/vt_swap.tcl)
# Setup paths under this slack (ps) on the touch-up stage's routed extraction
# are worked on. Run port_route_05 lost 3.8 ps between the flow's final
# extraction and sign-off's on its worst path.
set vt_swap_setup_margin 10.0
# A swap stands only where the worst hold slack through the cell's output
# stays at this (ps) over both corners: the level's hold margin.
set vt_swap_hold_bar 15.0
# Threshold voltages from the slowest to the quickest; a cell takes the next
# quicker one, one step a pass.
set vt_swap_order {R L SL}
# No swap to SLVT beyond this share of the cells (percent); the requirements
# allow 28.
set vt_swap_slvt_pct 10.0
set vt_swap_passes 4
