top_place_10: a trial of the top to global route on the partition's tree-stage views
=====================================================================================

What was run
------------

This session's machine started with an empty build folder, so the partition is being built again from its
synthesis (``make NUM_THREADS=8 port``, at the flow of commit fb63aad). Its stages so far repeat run
port_route_07's figures: placement -2.2 ps (11 fclk endpoints) and 37,504 cells, tree stage +7.1 and +12.4
ps, repair stage +10.0 and +15.0 ps after its repairs. Its touch-up, VT swap, final and view stages were
still to run when this record was written, so no top of this session is on the partition's final views.

To judge the top's changes before those views stand, a trial ran in a scratch build folder (not the main
one) on views written from the partition's tree-stage database (``flow/views.tcl`` with ``VIEW_STAGE=cts``,
one session a corner; their clock latency and arcs are the tree stage's estimates, not the routed ones):

- ``make BUILD=<scratch> -o port-views NUM_THREADS=6 top-route-global`` with the flow of commit fb63aad but
  the tree-stage rule before that commit (``flow/cts.tcl`` alone): synthesis, floorplan, grid, scan,
  placement, tree stage and global route, beside the partition's detailed route and repair stage (8 threads).
- ``flow/macro_clock_top.tcl`` (2 threads) on a copy of that tree-stage database, then
  ``flow/route_global.tcl`` (6 threads) on its output, as the tree-stage rule of commit fb63aad runs them.

Figures are the flow's, at the slow corner for setup and over both corners for hold, in ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_09 (port_route_07's final views)
     - top_place_10 (tree-stage views)
   * - Tie cells after placement
     - one TIELOx1 for every constant bit
     - 44 TIELOx1, one for each load (``repair_tie_fanout``)
   * - fclk branch means after balancing
     - 624.2 to 641.5
     - 577.9 to 595.1 (308 branches, 1,307 delay buffers)
   * - Tree stage: setup before repair, worst endpoint
     - -185.2, ``u_noc1.u_pong_high.u_macro/addr_in[0]``
     - -158.0, ``u_noc1.u_pong_high.u_macro/addr_in[1]``
   * - Tree stage, after repair and legalization: setup (TNS), hold
     - -38.8 (-240.6), -45.6
     - -21.4 (-115.0), -28.9
   * - RAM clock session: setup, hold, TNS
     - not run
     - -10.7 and -34.8 before; +8.2, -34.8 and 0.0 after (one RAM moved)
   * - Global route without the RAM clock session: before repair, after repair and the incremental route
     - -38.9 and -44.5, then -43.6 (-323.0) and -33.2
     - -24.3 and -34.3, then -7.0 (-28.5) and -28.7
   * - Global route after the RAM clock session
     - not run
     - -27.6 and -33.9, then -1.1 (-1.1, one endpoint) and -28.9

The RAM clock session (``flow/macro_clock_top.tcl``) found one macro clock pin off a leaf's depth: the tree
stage had hung ``u_noc1.u_pong_high.u_macro/clk`` on a buffer of its own fed from
``clknet_3_2_0_fabric_clk_regs``, a third-level trunk net, since the trunk net below it still clocked two
registers when the macros were hung. The session fed that buffer from ``branch_delay_816_net``, the input of
the nearest leaf 19.3 um away; the other seven RAM clock pins were already at a leaf's depth.

The session's own reading before its change (-10.7 ps) differs from the tree stage's last report on the
same database (-21.4 ps); the cause was not read.

With that session, the global route's setup repair reached +10.0 ps (its worst endpoint during the repair
``u_noc0.g_return[0].data_n[90]``, the NoC path above), hold repair added 3 buffers, and legalization and the
incremental route left -1.1 ps of setup on one endpoint and -28.9 ps of hold; which hold endpoints are left
was not read. Its first global route wrote a congestion report naming one gcell (x 295.3, y 78.1 um, near
``u_noc1``'s read table) with an overflow of one, and the stage, which stops on overflow, went on; the trial
without the session wrote none.

Without that session, the global route's setup repair ended at -5.0 ps on the same RAM's address
(``u_noc1.u_pong_high.u_macro/addr_in[3]``), and legalization and the incremental route left -7.0 ps.

Where the NoC's read data lies
------------------------------

A session on the trial's placement (reads only, not committed) put the NoC's 512 read-data input registers
(``u_noc0.rin_data``) at x 355.5 to 384.6 um (median 382.2), that is in the 5.4 um strip between the RAM
column's east edge (x 381.8) and the die's edge, next to the NoC's pins; the four return registers
``u_noc0.g_return[p].data_n`` lie in the logic column (x 290 to 332) near the partitions' pins, and the read
table (``read_entry``, x 304, y 315) between them. The first quarter's select thus leaves the logic column,
crosses the RAM column to the multiplexer beside the input registers, and comes back to the return
registers, the farthest (``g_return[0]``, y 452 to 468) 140 um north of the read table. That is the path
that ended run top_route_06 at -136.2 ps after its touch-up (a buffer at x 309.5 driving 13 loads at x 357
to 382). The trial does not change this placement; it is the next step for the top's timing after detailed
route, together with the routed-to-estimate gap (top_route_06: -43.6 ps at global route, -93.6 ps on the
routed extraction).

Not run
-------

The detailed route, touch-up and final stages on this trial, since its views are the partition's tree
stage's and the partition's own final views were not ready; the top on the partition's final views, which
starts once ``make port`` ends; the touch-up's narrower neighbour rule (commit fb63aad), which acts only in
that stage.
