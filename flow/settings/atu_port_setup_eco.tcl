# SETUP ECO STAGE (flow/setup_eco.tcl)
# Setup paths under this slack (ps) on the VT swap stage's routed extraction
# are worked on: the VT swap stage's own margin.
set setup_eco_margin 10.0
# Router calls in all, the first and its retries on DRT-1231
set setup_eco_route_calls 4
