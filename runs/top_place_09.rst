top_place_09: the top placed at density 0.50, to global route
==============================================================

What was run
------------

``make -o port-views NUM_THREADS=8 top-route-global`` at commit 1b42607 in the main build folder, on run
port_route_07's views: the top from synthesis (unchanged netlist) to global route with the placement density
target at 0.50 in place of 0.62, and the scan chains ordered by clock gate as in run top_place_08. Figures are
the flow's, at the slow corner for setup and over both corners for hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_08 (0.62)
     - top_place_09 (0.50)
   * - Densest 20 um bin beside ``u_noc1``'s RAMs, after placement
     - 62%
     - 50%
   * - The patch of run top_route_05 (x 318 to 335 um, y 120 to 148 um) after global route
     - 359 um2 of 476 (75%)
     - 277 um2 of 476 (58%)
   * - Densest 20 um bin after global route
     - 76%
     - 63%
   * - Chain hops between clock gates
     - 281
     - 276
   * - Hold endpoints before the tree stage's repair
     - 5,335
     - 5,386
   * - Hold cells after the tree stage
     - 7,317
     - 7,501
   * - fclk branch means after balancing (ps)
     - not read (591.7 to 609.1 on run top_place_07)
     - 624.2 to 641.5
   * - Tree stage, after legalization: setup (TNS), hold (ps)
     - -11.2 (-56.4), -48.0
     - -38.8 (-240.6), -45.6
   * - Global route, before repair: setup, hold (ps)
     - -18.3, -38.0
     - -38.9, -44.5
   * - Global route, after repair, legalization and the incremental route: setup (TNS), hold (ps)
     - -87.9 (-544.4), -38.3
     - -43.6 (-323.0), -33.2
   * - Clock pins over 60 ps of slew after global route, worst
     - 53, 173.1 ps
     - 28, 188.3 ps
   * - Global-route congestion report
     - six gcells with an overflow of one
     - none written

The patch is no longer the densest place and the global route wrote no congestion report. The worst setup
endpoint is ``u_noc1.u_pong_high.u_macro/addr_in[0]`` from the tree stage on, where the RAM's clock buffer
taps the trunk ahead of the branch delays (open since run top_place_07); the spread placement puts that RAM
farther from its address logic, so the tree stage starts its repair from -185.2 ps there (-141.1 ps on run
top_place_08). The worst hold endpoint is ``u_noc0.u_ping_low.u_macro/ce_in``. The fclk branches come out
about 30 ps later than on run top_place_07, further over the 600 ps insertion limit from the top's port.

Note that the global-route folder still held run top_place_08's congestion report, since a stage does not
empty its folder and the router writes that file only when it has congestion to report; the stale file was
removed after this run and is not one of its results.

Not run: the detailed route on this global route, which is the next step (the first stage takes about
2 h 15 min at 14 threads and 41 GB).
