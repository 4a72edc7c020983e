top_route_07: the top on the current RTL, from synthesis
========================================================

What was run
------------

In the main build folder, on the final views of run port_route_10 (the partition with the 16-piece read queue),
at ``NUM_THREADS=8``, alone on a machine of 15 cores:

- ``make NUM_THREADS=8 top-route-global`` at commit c2ab16b: synthesis, floorplan, power grid, scan flops,
  placement (three sessions) and the tree stage. The tree stage was stopped in its hold repair, see below.
- The same command at commit 6f4d21b, with the clock roots fixed for the tree builder: the tree stage again
  (synthesis to placement unchanged) and global route.
- ``make NUM_THREADS=8 top-final-report top-views`` at commit 6f4d21b (detailed route at 14 threads), stopped
  by the kernel, then at commit 61f5122 with the detailed route at 12 threads.

Figures are the flow's, in ps: setup at the slow corner and hold over both corners, on placement estimates up to
the tree stage, on global-route estimates at global route, and on the stage's own extraction after routing.

Synthesis to placement
----------------------

Synthesis gives 73,087 cells, as on run top_place_14: the top's own RTL has not changed since commit c8abc0c.
Placement ends at 18,134.9 um2 of standard cells. Its repair against the NoC inputs' tightened budget (200 ps
more input delay until the tree is built) ends at -136.8 ps. The third session moved the same 14 clock gates
as trial top_place_15, and copied the same 4 enable gates.

The tree builder cloned a clock root
------------------------------------

In the first tree stage, the tree builder cloned the fclk test mux ``u_fclk_mux.u_mux``. Its log names a net
``clonenet_1_fabric_clk`` with two sinks, and the port ``fclk`` now fed two muxes (``Clock net "fclk" has 2
sinks``, where trial top_place_15 read ``has 1 sinks. Skipping``). OpenROAD's tree builder clones a clock-path
cell that is not fixed when its loads' Steiner tree has an edge longer than its wire limit, and moves each copy
to the middle of its group. Here the two groups were the two NoC clock gates of ``u_noc0`` (``g_rin`` and
``g_wout``), which the placement's third session puts at the die's east edge, and everything else.

Branch balancing then brought every fclk branch up to the latest one:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Branch means before balancing
     - After balancing
     - Hold before repair
   * - Trial top_place_15 (port_route_09's views)
     - 416.1 to 561.2
     - 551.2 to 569.8
     - -100.8 (6,607 endpoints)
   * - This run, root cloned
     - 558.4 to 733.8
     - 723.9 to 743.5
     - -258.3 (19,230 endpoints)
   * - This run, roots fixed (commit 6f4d21b)
     - 502.0 to 619.6
     - 609.7 to 627.0
     - -107.9 (6,425 endpoints)

The first tree stage was stopped in its hold repair. ``flow/clock_roots_top.tcl`` now fixes both test muxes
once the stage has put them at the registers' middle and legalized them. The stage fails if the builder still
clones a root, and that check was seen to fail on a stub builder that clones one. The second tree stage
cloned no cell.

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Tree stage, after repair
     - -35.2
     - -45.1
     - hold before its repair in the table above
   * - Tree stage, second session
     - -35.5 (TNS -152.5, 11 endpoints)
     - -21.9
     - no RAM clock skew; 23 delay cells ahead of RAM inputs
   * - Global route
     - -7.2 (TNS -15.2)
     - -16.3
     - no overflow; 34 of 37,312 clock pins over 60 ps, 4 of them the partitions' cclk pins (worst 131.3)

At the tree stage every setup miss starts at a NoC input. The three worst are the clock gate enables of
``u_noc1.g_line_strb`` (-35.5 ps), ``u_noc1.g_wout`` (-27.9) and ``u_noc0.g_wout`` (-17.9), behind
``noc1_wready`` and ``noc0_wready``. Next come ``u_noc0.u_pong_high``'s address pins behind ``noc0_wready``
(-7.7 to -11.6) and ``u_noc0.g_rin``'s gate behind ``noc0_rvalid`` (-11.0). The hold misses are on RAM address
and enable pins behind ``noc0_wready`` and ``noc1_wready`` (to -21.9 ps at ``u_noc0.u_ping_low``'s
``addr_in[3]``).

A session on the tree-stage database (reads only, not committed) traced the window at these pins. At the fast
corner the input's budget counts from a register clock that arrives at 372.2 ps, while ``u_ping_low``'s clock
pin arrives at 462.5 ps. That pin's last buffer, at the RAM's pin and fed from a third-level net, takes 109.8 ps,
most of it wire. At the slow corner ``u_pong_high``'s clock pin arrives 134 ps before the reference register.
Wire delay does not scale with the corner as cell delay does. So a RAM clocked through a long last wire is
relatively late at the fast corner, which costs hold, and relatively early at the slow one, which costs setup.
The session's hold section therefore refused a delay cell wherever one would have left less than 30 ps of
setup (``macro_hold_setup_keep``).

Global route's repair ends with three setup endpoints below zero (worst ``u_noc1.g_line_strb``'s gate) and
hold at ``u_noc0.g_intake[1].addr[7]_reg/D``.

Detailed route
--------------

The first call, at the 14 threads that the top's detailed route had until now, was stopped by the kernel's
out-of-memory killer 18 minutes into its first pass. The kernel's log gives the process 49,008,392 kB resident
(46.7 GiB) on a machine of 48 GiB with no swap, and the router's last figure, at 90% of the pass, read
45,095.6 MB. Run top_route_06 peaked at 41.3 GB with 58,883
cells after routing, and this top has 102,725 cells at global route, most of the growth in the hold lines.

The stage now runs at 12 threads (``TOP_ROUTE_THREADS`` in the Makefile). The machine got 24 GB of swap
(a swap file, set up by hand outside the repository) before the second call. The second call ran six passes in 2 h 7 min and left no violation (its ``drc.rpt`` is empty):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after it
     - 55,571
     - 9,466
     - 6,511
     - 138
     - 2
     - 0
   * - Elapsed (min)
     - 29.5
     - 47.4
     - 29.8
     - 17.1
     - 2.9
     - 0.5

The router's own peak figure is 47,843.5 MB. A sampler read the process's status every 30 s. It found up to
53.6 GiB in memory and swap together, and up to 14.8 GiB in swap, in the second pass. A CI dry run was running
beside it then.

Not in this record: the second detailed-route stage, which was running when this was written, and the
touch-up, final and view stages, sign-off and the own checks. Timing on the routed database has not been read.
