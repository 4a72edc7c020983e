# Global route of the top (flow/route_global.tcl)

# Options added to global_route. The router's resistance-aware mode takes the
# clock nets and the 10% of nets with the worst slack up to the quicker upper
# layers. On the tree-stage database of run top_place_06, where one register on
# a 180 um fclk trunk let the router put the whole trunk on M2 and M3, global
# route read setup -287.2 ps and hold -265.4 ps without it and -49.9 ps and
# -52.0 ps (TNS -3,108 ps) with it, with no overflow either way (trial, 4
# threads).
set global_route_args {-resistance_aware -critical_nets_percentage 10}

# Setup is repaired here up to this margin (ps), the tree stage's. On the
# tree-stage database of run top_place_14 (setup -68.5 ps, -43.2 ps on this
# stage's first estimate) the repair to a 30 ps margin ended at -39.7 ps (TNS
# -220.4 ps) after the incremental route, and to a 10 ps margin at -28.9 ps
# (TNS -205.3 ps, a trial at 7 threads), with hold -28.5 and -28.4 ps; on
# run top_place_12 the 30 ps margin had reached +8.3 ps and then ended at
# -35.9 ps, against -1.1 ps with 10 ps in trial top_place_10. The wider
# margin works on more endpoints (550 against 143 here) and its last phase
# gives back more of the worst path than it gains.
set setup_margin 10
