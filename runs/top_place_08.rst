top_place_08: the top placed with its scan chains ordered by clock gate, to global route
========================================================================================

What was run
------------

``make -o port-views NUM_THREADS=8 top-route-global`` at commit 8bfeb21 in the main build folder, on run
port_route_07's views: the top's placement with the new second session (``flow/scan_order_top.tcl``, see
runs/top_route_05.rst), then the tree stage and global route as in run top_place_07. The floorplan, power
grid and scan stages were those of run top_place_07 (unchanged keys). Figures are the flow's, at the slow
corner for setup and over both corners for hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_07
     - top_place_08
   * - Chain hops between clock gates
     - 7,762
     - 281
   * - Hold endpoints before the tree stage's repair
     - 12,408
     - 5,335
   * - Hold cells after the tree stage
     - 12,887
     - 7,317
   * - Cells after the tree stage
     - 74,647
     - 69,087
   * - Tree stage run time
     - 68 min
     - 25 min
   * - Tree stage, after legalization: setup, hold (ps)
     - -10.3, -47.6
     - -11.2, -48.0
   * - Global route, before repair: setup, hold (ps)
     - -18.0, -40.3
     - -18.3, -38.0
   * - Global route, after repair, legalization and the incremental route: setup (TNS), hold (ps)
     - -44.0 (-318.7), -42.0
     - -87.9 (-544.4), -38.3
   * - Clock pins over 60 ps of slew after global route, worst
     - not read
     - 53 of 14,738, 173.1 ps

The worst hold endpoint is still ``u_noc1.u_ping_low.u_macro/ce_in`` (RAM clock tapping, open). The worst
setup path after the incremental route runs from ``u_noc1.queue_head[17]_reg`` to
``u_noc1.wready_q[0]_reg``; one gate on it (``_29178_``, AOI221x1) drives 26.4 fF with 400.7 ps of slew
after the router's detour:

.. code-block:: text

   5   26.4  400.7  161.4 1100.5 ^ _29178_/Y (AOI221x1_ASAP7_75t_SL)
   ...
                             -87.9   slack (VIOLATED)

The patch of run top_route_05 is still the densest place: in the box x 318 to 335 um, y 120 to 148 um the
cells cover 359 of 476 um2 (75%, against 86%), with 572 scan flops, 336 HB4 hold cells and 90 BUFx12
clock buffers, and in 20 um bins the column x 300 to 340 um beside ``u_noc1``'s RAMs reads 62 to 76%, while
the top's cells cover about a third of the area that the partitions and macros leave (9,991 um2 of cells).
The global route's congestion report lists six gcells with an overflow of one, five of them in that column
(x 293 to 326 um, y 136 to 142 um); the stage, which fails on overflow that the router leaves, passed.

What changed for the next pass
------------------------------

The top's placement density target goes from 0.62 to 0.50 (``flow/settings/atu_top.tcl``), so that the
NoC's registers spread into the free area around them before the trees and hold cells come in. The detailed
route was not started on this global route.
