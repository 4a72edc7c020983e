# Global route of the top (flow/route_global.tcl)

# Options added to global_route. The router's resistance-aware mode takes the
# clock nets and the 10% of nets with the worst slack up to the quicker upper
# layers. On the tree-stage database of run top_place_06, where one register on
# a 180 um fclk trunk let the router put the whole trunk on M2 and M3, global
# route read setup -287.2 ps and hold -265.4 ps without it and -49.9 ps and
# -52.0 ps (TNS -3,108 ps) with it, with no overflow either way (trial, 4
# threads).
set global_route_args {-resistance_aware -critical_nets_percentage 10}

# Setup is repaired here up to this margin (ps), over the tree stage's 10: on
# run top_route_06 setup read -43.6 ps on this stage's estimate and -93.6 ps on
# the detailed route's extraction, so the detailed route lost 50 ps that the
# touch-up (up to 15 ps on the extraction) could not win back.
set setup_margin 30
# On run top_place_12 the repair with this margin reached +8.3 ps and then
# ended at -35.9 ps (runs/top_place_12.rst), against -1.1 ps with a 10 ps
# margin in trial top_place_10; the cause is not read yet.
