# TOUCH-UP STAGE (flow/touchup.tcl) at the top, on the detailed route's
# database: the top has no repair stage that routes every net again, since its
# detailed route alone takes two and a half to four hours.
# Setup is mended up to this margin (ps) on the routed extraction, as at the
# partition.
set touchup_setup_margin 15
# Clock leaves with a register pin over this slew (ps, slow corner) are split
# between two buffers, as at the partition: sign-off's 60 ps at the typical
# corner is about 78 at the slow one.
set touchup_clock_slew 70.0
# Only the touched nets are routed again; routing every net again is a whole
# detailed route at this size. The router's stops on a pin without access
# point (DRT-1231) are met by the stage's retries, up to touchup_route_calls
# calls in all.
set touchup_route_all 0
# Run top_route_06 also routed again every net of a cell within 1 um of a
# changed one: 728 changed cells put 15,912 neighbours' nets into the route,
# whose first pass then ended at 45,729 violations (more than the first
# detailed route's 29,262 from global route), the route took 53 minutes, and
# setup went from -93.6 to -136.2 ps. Now no neighbour's net goes.
set touchup_neighbour_um 0
set touchup_route_calls 8
