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
- The same command at commit b43e24e: the touch-up stage, stopped after its route, see below.
- The same command with the final stage reading the second route stage's database (``TOP_FINAL_INPUT``, at the
  commit that adds this part of the record): final, its report with the routed picture
  (``runs/atu_top_route_07.png``), and the views, then the sign-off and the own checks.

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

Second route stage, touch-up and final
--------------------------------------

The second route stage
(``flow/route_clean_top.tcl``) had found the first stage clean, taken the non-default rules off 621 nets and
written the database as it was. The touch-up stage then read, on its own extraction of that database:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (slow)
     - Hold WNS
     - Notes
   * - Before the touch-up
     - -27.6
     - -11.1
     - one clock leaf split (30 loads, 75.6 ps); 61 slew misses mended by 27 resized cells and 29 buffers
   * - Setup repair (15 ps margin)
     - -13.8
     -
     - 64 endpoints in the margin, 39 cells resized, 6 buffers
   * - Hold repair
     -
     - -11.1 (TNS -27.5)
     - 558 endpoints before it (-12.4, mostly write-data pins of the write-combining RAMs), 779 hold buffers
   * - After its route, extracted
     - -135.1
     - -10.9
     - 1,882 router violations left

The stage changed 877 cells and routed the 1,731 nets on their pins again. The router stopped twice on a pin
with no access point (DRT-1231) on a net that was not touched, and ``flow/drt_retry.tcl`` routed that net again.
The third call ran 64 passes in 41 minutes: 4,819 violations after the first, 2,039, 1,980, 1,883, and 1,882
from the fifth to the last. They are 918 shorts, 655 end-of-line keep-outs, 108 end-of-line spacings, 106 metal
spacings, 80 cut spacings and 15 cut shorts, all in the logic column between the partitions and the RAM column
(x 292 to 398 um), many of them on lines about 8 um apart. The cause has not been found. The database was
not used further: the Makefile's ``TOP_FINAL_INPUT`` now makes the final stage read the second route stage's
database, and ``make top-touchup`` still runs the touch-up on its own.

The final stage (fill, extraction, SDF, GDS) took 3 minutes. Its report:

.. code-block:: text

   group              wns_ps       tns_ps  failing
   fclk                -27.6       -118.1       15
   cclk               4155.8          0.0        0
   sclk               4351.5          0.0        0
   block_inputs        135.4          0.0        0
   block_outputs        13.5          0.0        0
   path_delay          581.5          0.0        0
   setup_slow          -27.6
   hold_slow             4.9
   setup_fast          131.0
   hold_fast           -11.1

   cells 102727  flops 37264  macros_um2 144471.5  cells_um2 21256.4  core_um2 217999.2  utilization_pct 76.2  target_pct 53
   vt_share_pct  LVT 87.4  RVT 11.8  SLVT 0.7

The worst setup path runs from ``u_noc0.grant_select[0]_reg`` to ``u_noc0.u_pong_low``'s inputs (-27.6 and
-14.3 ps), then ``noc1_wready`` to the clock gate of ``u_noc1.g_line_strb`` (-13.8). Thirty-four pins are over
Liberty's 320 ps slew, the worst 417.2 ps at ``u_noc1.g_ar_block[0].block[12]_reg/D``; 11 of them are
outputs of hold buffers from the earlier stages (``electrical.rpt``). The routed picture is ``runs/atu_top_route_07.png``.

Sign-off
--------

``signoff run signoff/atu_top.toml --record -j 8 --out build/signoff/atu_top`` on the final database, beside
the own checks. It was stopped after 2 h 56 min, before its verdict, to land the results. The timing audit
behind the clocks, sdc, constrained and exceptions checks had run its gen4 slow-corner session over the top's
5,677 ports in about 70 minutes (502 of them in the first 43, beside the other checks, then up to 195 a minute),
and its shift slow-corner session had passed 2,729 ports in its first pass after 23 minutes; the gen5
slow-corner folder held an audit script not yet run. So the run wrote no ``report.json`` and no row in
``runs/signoff.csv``. The checks that it printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, structure, design, bench, coverage, equiv, rtl, placement, gatesim, mutants
     - pass (bench 33 of 33 items, gatesim 24 of 24, mutants 2 of 2)
   * - lvs, drc, crossings, power, parasitics, corners, grid
     - pass (lvs 2,602 s, drc 3,928 s)
   * - size
     - open: 71,650 cells against 45,000, buffers and ties aside
   * - electrical
     - open: 34 pins over the slow corner's 320 ps slew in each mode, worst 417.2 ps at
       ``u_noc1.g_ar_block[0].block[12]_reg/D``
   * - slack
     - open, 30 of 54 items pass: setup -27.6 ps in gen5 and gen4 (17 of 79,492 endpoints,
       ``u_noc0.grant_select[0]_reg`` to ``u_noc0.u_pong_low``'s ``wd_in[61]``); hold on the link ports'
       inputs -309.4, -234.6 and -196.5 ps at the slow, typical and fast corners (``p4_rx_data[99]`` to
       ``u_port4/rx_data[99]``, 1,056 to 1,117 endpoints); output setup -125.1 ps in gen5 and -550.4 ps in gen4
       at the slow corner (``u_port1/rx_ready`` to ``p1_rx_ready``, 1,072 of 2,493 endpoints)
   * - antenna, frozen, rebuilt
     - not applicable
   * - clocks, sdc, constrained, exceptions, and the rest
     - not printed when the run was stopped

Sign-off times the link ports' budgets from the top's own clock arrival. The top has no register on a link
clock, so these paths count the partition's whole clock insertion against the port. Flat timing, below, counts
from the partitions' link registers and reads every link clock group with positive hold slack (13.4 ps and
more at the fast corner).

A second run, ``--only macros,routing,ir,levels,goals`` with its own ``--out``: macros (11 of 11 items), routing (5 of 5, 2,904 s) and levels pass; ir is open at 7.05% on VDD (49.4 mV at ``u_port7``, (152.942, 25.468)) and 5.76% on VSS (40.3 mV at ``u_port1``) against 2.0%; goals errs, since that run left out the bench that measures its figures.

Own checks
----------

``make -j2 OWN_THREADS=4`` on the own checks except IR, then the IR check's command alone once sign-off's
power had run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, gen5 and gen4
     - setup -27.6 ps at the slow corner (15 endpoints, TNS -115.2 ps), +133.5 ps at the fast; hold +2.4 ps at
       the slow and -14.6 ps at the fast corner (69 fclk endpoints)
   * - Flat timing, shift
     - setup passes; hold +14.8 ps at the slow and -17.1 ps at the fast corner (493 endpoints)
   * - Clock trees, gen5 and gen4 (slow corner)
     - lclk skew after the mux 77.8 ps (limit 80), insertion 376.1 ps (limit 350); fclk skew 156.7 ps over
       46,500 registers (limit 100), insertion 670.6 ps (limit 600); port registers up to 90.0 ps from their
       clock's mean (53.3 ps at the fast corner; limit 30)
   * - Scan flush
     - 34 of 36 chains; chains 33 and 34 give the marker one shift early (70 misses); the partition's 4 pass
   * - Reset, both levels; rate switch on the partition
     - pass
   * - IR, each partition's current over its pins
     - top grid 1.41% on VDD and 1.30% on VSS (limit 2.0%); with the partition's own 0.59%, 2.00% and 1.89%
       (limit 3.0%)
   * - SLVT
     - 0.7% of the whole design's 504,127 cells
   * - Utilization and channels
     - the partition's 57.4% misses its 53%; channels pass at both levels (widest 10.80 and 10.42 um)

The bad-input run of the gate-level checks missed as it must.

VT swap trial
-------------

Outside the chain, in a scratch folder, ``flow/vt_swap.tcl`` ran on the second route stage's database with the
partition's settings (10 ps margin, 15 ps hold bar, SLVT up to 10% of the cells). Its first pass swapped 226 of
237 cells on 39 paths; its second found 3 paths left and swapped none. A new extraction then read setup
-13.8 ps (``noc1_wready`` to the clock gate of ``u_noc1.g_line_strb``, every gate on it SLVT already, and
-1.6 ps at ``u_noc1.u_pong_low``'s ``addr_in[1]``) and hold -11.1 ps as before. A VT swap moves no wire, so it
needs no routing. It is not in the chain yet.
