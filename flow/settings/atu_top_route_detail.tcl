# DETAILED ROUTE OF THE TOP (flow/route_detail_top.tcl)
# Last pass of the first stage, counted from 0: 6 gives seven passes. On run
# top_place_07's global route they took 2 h 13 min at 14 threads and left 245
# violations, all in one 11 by 23 um patch of NoC queue registers and hold
# cells (run top_route_05).
set route_first_passes 6
