# TOUCH-UP STAGE (flow/touchup.tcl)
# Setup is mended up to this margin (ps) on the repair stage's routed
# extraction. Run port_route_05 lost 3.8 ps between the flow's final
# extraction and sign-off's on its worst path.
set touchup_setup_margin 15
# Clock leaves with a register pin over this slew (ps, slow corner) are split
# between two buffers: sign-off's 60 ps at the typical corner
# is about 78 at the slow one on this layout's leaves, and run port_route_05's
# worst pins read 64.8 ps at the typical corner after the repair stage's
# rerouting, so the bar keeps a margin for the wires that move here.
set touchup_clock_slew 70.0
# Every net is routed again on its kept guides, not only the touched ones and
# their neighbours: routing only those stopped twice on run port_route_05 with
# DRT-1231 (a pin without access point on a net that was not touched), and a
# trial that routed every net again ran through in 56 minutes at eight threads.
set touchup_route_all 1
# With every net routed again the neighbour rule below selects nothing more;
# it is kept at the 1 um with which runs port_route_05 to port_route_07 ran.
set touchup_neighbour_um 1.0
# Router calls in all, the first and its retries on DRT-1231
set touchup_route_calls 4
