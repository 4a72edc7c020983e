top_place_12: the top to global route on the rebuilt partition's final views
=============================================================================

What was run
------------

In the main build folder, at commit 5e882a7:

- ``make NUM_THREADS=8 port``: the partition's touch-up, VT swap, final, report and view stages, the rest of
  the rebuild that the previous session started from synthesis on this machine. Every stage's figures
  repeat run port_route_07's: touch-up -6.3 ps and +7.1 ps after its route, final report setup 9.4 ps
  (slow), hold 7.1 ps (fast) and 17.3 ps (slow), 46,227 cells, 8,892 flops, utilization 52.8%, SLVT 1.0%.
- ``signoff run signoff/atu_port.toml -j 6 --out build/signoff/atu_port_rebuild`` on that build, without
  ``--record``: **SIGNOFF PASS atu_port**, 28 checks passing (not applicable: frozen, antenna, rebuilt,
  levels, goals, faults), setup +6.3 ps and hold +7.1 ps, as on run port_route_07.
- ``make NUM_THREADS=8 top-route-global``: the top's floorplan, grid, scan, placement, tree stage (with its
  second session, ``flow/macro_clock_top.tcl``) and global route, on the partition's final views, beside the
  CI dry run and the partition's sign-off run.

Figures are the flow's, in ps, setup at the slow corner and hold over both corners, on placement estimates
up to the tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (TNS)
     - Hold
     - Notes
   * - Placement
     - 12 endpoints repaired with ideal clocks
     -
     - 44 TIELOx1, one for each constant load
   * - Tree stage, before repair
     - -185.2 (1,174 endpoints), ``u_noc1.u_pong_high.u_macro/addr_in[0]``
     - -93.9 (5,386 endpoints)
     - fclk branch means 624.2 to 641.5 after balancing (1,656 delay buffers)
   * - Tree stage, after repair and legalization
     - -38.8 (-240.6)
     - -45.6
     - 248 + 2 hold buffers; 967 of 1,653 hold cells made quicker
   * - Second session: RAM clock feeds
     - -47.0 before, -3.5 (-3.5) after
     - -40.3
     - ``u_noc1.u_pong_high.u_macro/clk`` moved from a trunk net to ``clknet_leaf_56_fabric_clk_regs``,
       21.9 um away
   * - Second session: RAM input hold mend
     - -1.6 (-3.3)
     - -21.8
     - 725 delay cells ahead of RAM inputs
   * - Global route, before repair
     - -8.3
     - -47.8
     -
   * - Global route, after repair and the incremental route
     - -35.8 (-469.3)
     - -23.6
     - no overflow (no congestion report); 10 hold buffers; 41 clock pins over 60 ps of slew (worst
       129.2 ps)

The tree stage's figures before the second session equal run top_place_09's (-38.8, TNS -240.6, hold
-45.6), and the RAM clock session moved the same RAM as in trial top_place_10.

The global route's setup repair (to the 30 ps margin of ``flow/settings/atu_top_route_global.tcl``) reached
+8.3 ps at its 1,200th iteration and then ended at -35.9 ps (297 endpoints under the margin, worst
``u_noc0.g_rin.u_gate.u_icg/ENA``, the NoC R input register's clock gate enable):

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.295 |    -9363.4 |     -166.1 |   1099 | u_noc1.u_ping_low.u_macro/addr_in[5]
    1200* |      29 |     187 |       26 |      0 |    16 |    +0.0% |    8.333 |    -9263.6 |        0.0 |   1099 | u_noc1.g_line_strb.u_gate.u_icg/ENA
    final |      29 |     341 |       26 |      0 |    16 |    +0.0% |  -35.935 |     -384.1 |     -384.1 |    297 | u_noc0.g_rin.u_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

So the repair left setup worse than it found it (-8.3 ps). A session on the stage's database with placement
estimates (reads only) puts the worst fclk endpoints at the NoC read-data input registers (-2.5 ps at
``u_noc0.rin_data[364]``) and that clock gate's enable at +6.5 ps: ``noc0_rvalid``, its input buffer, the
AND with ``rready_q`` and a BUFx12f that drives 16.6 fF to the enable with 64.2 ps of slew, against the
clock gate's 73.1 ps of setup. The gap to the global route's -35.9 ps lies in that enable's wire. Trial top_place_10, with a 10 ps margin on the
tree-stage views, had ended at -1.1 ps. Why the repair's last phase gave up 44 ps has not been read; the
next pass is to read that path and to run the global route again with the 10 ps margin before any detailed
route is started on this database.

After the hold mend the RAM inputs that stay short are those whose setup slack leaves no room for another
delay cell (30 ps are kept):

.. code-block:: text

   macro hold: u_noc0.u_ping_low.u_macro/addr_in[3] hold -21.8 ps, setup 36.3 ps
   macro hold: u_noc1.u_ping_high.u_macro/addr_in[3] hold -14.2 ps, setup 41.9 ps
   macro hold: u_noc0.u_ping_high.u_macro/ce_in hold -11.7 ps, setup 53.6 ps
   macro hold: u_noc1.u_ping_high.u_macro/addr_in[1] hold -9.4 ps, setup 40.9 ps

Not run on this database: the detailed route and every later stage, sign-off, flat timing and the other own
checks.
