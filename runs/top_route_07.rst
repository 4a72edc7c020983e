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
- ``make port-views port-final-report`` and then ``make top-final-report top-views`` at commit 43940cd, with the
  VT swap stage in the top's chain (``TOP_FINAL_INPUT=vt_swap``): the partition's stages from its VT swap on
  again, the top's VT swap stage, final, its report and the views, then the sign-off and the own checks again,
  see "VT swap stage" below.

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
(x 292 to 398 um), many of them on lines about 8 um apart. The cause has not been found. A later reading of
the stage's DRC report found 617 of the 1,882 within 0.25 um of a vertical line at a multiple of 3.99 um,
seven of the global router's 0.57 um cells and so the detailed router's worker size, about three times the
share that an even spread would give; 749 lie that close to such a line in x or in y. The database was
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

VT swap stage
-------------

``flow/vt_swap.tcl`` now reads the stage that ``VT_SWAP_INPUT`` names, and the top's chain runs it on the second
route stage's database (``flow/settings/atu_top_vt_swap.tcl``: 10 ps setup margin, the top's 10 ps hold margin
as the bar, SLVT up to 10% of the cells). Since the partition's scripts changed, its VT swap, setup ECO, final
and views stages ran again. They wrote byte-identical databases and views, so the top's stages up to the
second route stage stayed as they were. The partition's GDS and SPEF differed only in their date stamps
(1,024 bytes of the GDS, all in the date records), and the files of the first build, which the partition's
sign-off run had read, were put back.

The top's stage read setup -27.6 ps and hold -11.1 ps on its extraction of the routed database, as the final
report had, and then:

- setup: 231 of 237 tries kept on 39 paths, in one pass; the second pass found 3 paths under the margin and
  swapped none.
- slew: 19 drivers of pins over 320 ps to a quicker threshold voltage in two passes (16 of them hold buffers,
  HB4xp67 from RVT to LVT and two on to SLVT); the third pass found one pin left, ``_64209_/Y``, whose inverter
  was SLVT already.
- hold: 1,159 swaps to a slower threshold voltage in six passes (1,035, 76, 28, 8, 7 and 5), 1,127 of them
  from LVT to RVT and 32 from SLVT to LVT, 731 of them flip-flops; the seventh pass found 18 paths under the
  10 ps target and swapped none.

The share of SLVT cells went from 0.7% to 0.9%. The final stage's report on its own extraction:

.. code-block:: text

   group              wns_ps       tns_ps  failing
   fclk                -13.8        -15.4        2
   cclk               4155.8          0.0        0
   sclk               4351.5          0.0        0
   block_inputs        135.4          0.0        0
   block_outputs        13.5          0.0        0
   path_delay          581.5          0.0        0
   setup_slow          -13.8
   hold_slow            10.1
   setup_fast          131.0
   hold_fast            -0.4

   cells 102727  flops 37264  macros_um2 144471.5  cells_um2 21256.4  core_um2 217999.2  utilization_pct 76.2  target_pct 53
   vt_share_pct  LVT 86.3  RVT 12.9  SLVT 0.9

The two setup endpoints are the clock gate of ``u_noc1.g_line_strb`` (-13.8 ps, from ``noc1_wready`` through
four cells, all SLVT; the last, ``noc_enable_copy_2``, drives 13.9 fF of wire to the gate's ``ENA`` at 80.5 ps
of slew, and the gate's clock pin is 224.5 ps ahead of the budget's reference arrival) and ``u_noc1.u_pong_low``'s
``addr_in[1]`` (-1.6 ps, behind ``place16551``, 141.2 ps of slew at the RAM pin). The hold endpoint is
``u_noc0.u_ping_low``'s ``addr_in[3]`` behind ``noc0_wready`` (-0.4 ps). One pin is over 320 ps of slew:
``_64209_/Y``, 348.8 ps. Each of these needs a cell moved, resized or added, and so a route; the top's
touch-up stage, which would do it, is still out of the chain.

Commit f63145c moves the new passes' shared steps into procedures. Runs of the stage in scratch folders, on
the same input databases and extractions, wrote databases byte-identical to those of commit 43940cd at both
levels. The build folder's stage keys are those of commit 43940cd, so ``make`` runs both levels' VT swap
stages and the stages after them again; the GDS files then differ in their date stamps only, and the
partition's sign-off run, which the top's levels check reads, has to be made again on its new GDS.

Own checks on the VT swap stage's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 OWN_THREADS=3`` on the own checks but IR, beside the sign-off run below, then the scan flush again
with the flush's change described after the table:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, gen5 and gen4
     - setup -12.0 ps at the slow corner (1 endpoint, ``noc1_wready`` to the clock gate of
       ``u_noc1.g_line_strb``), +133.5 ps at the fast; hold +6.4 ps at the slow and -3.9 ps at the fast corner
       (1 endpoint, ``noc0_wready`` to ``u_noc0.u_ping_low``'s ``addr_in[3]``); every link clock group passes
       (hold 13.4 ps and more at the fast corner)
   * - Flat timing, shift
     - setup passes; hold +15.0 ps at the slow and -17.1 ps at the fast corner (493 endpoints; the ten worst
       are link inputs of ``u_port6`` and ``u_port7`` into their receive registers, whose sclk arrives
       80.9 ps after the budget's reference)
   * - Clock trees
     - as on the second route stage: lclk skew 77.8 ps (limit 80), insertion 376.1 ps (limit 350); fclk skew
       156.7 ps (limit 100), insertion 670.6 ps (limit 600); port registers up to 90.0 ps from their clock's
       mean (limit 30)
   * - Reset, the top
     - pass
   * - SLVT
     - 0.9% of the top's cells, 0.8% of the whole design's 504,127
   * - Utilization and channels
     - as before: the partition's 57.4% misses its 53%; channels pass at both levels

Scan flush: a race of the zero-delay simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the second route stage's netlist, chains 33 and 34 gave the marker one shift early, while flat timing reads
no shift hold miss on a chain path (its shift misses are link inputs). A scratch bench (not committed) traced
one marker bit through chain 33 on the VT swap stage's netlist, after 9,336 shifts of zeros, reading each
flop's output at every shift. The marker stood in the expected flop up to stage 9,267 and then skipped stage
9,268: ``u_noc0.g_return[3].g_line[5].line[387]_reg`` (clocked through the fclk test mux, a clock gate and three
buffers) and the next stage, ``u_reg_port.reg_rdata[17]_reg`` (clocked through the 22 buffers that balance
sclk ahead of the cclk test mux, the mux and two buffers), took it at the same edge. With no delay in the
models, an edge reaches a flop after as many delta cycles as its clock path has gates, so the second flop saw
the first one's new output. The flush's cell models now give every flip-flop's and latch's output 1 ps
(``scripts/scan_flush.sh``); the shift paths' timing stays flat timing's to judge. With that change the
partition's flush passes (4 chains, 90 s), and its bad-input run still fails on the chain with a flop left out. The
top's flush then passes on all 36 chains in 4,260 s, with ``GATE_TIMEOUT=7200`` (its first try stopped at the
script's default of 3,600 s, beside the sign-off run); ``make own-scan-atu_top`` now gives it three hours.

Sign-off of the VT swap stage's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/atu_top.toml --record -j 12 --out build/signoff/atu_top``, started once the final stage
had written the GDS, beside the top's report and views stages and the own checks. The pending list had the
slack row split by item when it started (setup, hold, output setup), and no row for output hold. The checks
that it printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, structure, design, bench, coverage, equiv, rtl, gatesim, mutants, placement, grid, crossings
     - pass (placement 1,607 s, crossings 3,374 s)
   * - parasitics, corners, drc, macros, power, lvs
     - pass (drc 6,250 s, lvs 9,426 s)
   * - size
     - open: 71,650 cells against 45,000, buffers and ties aside
   * - electrical
     - open: one pin over the slow corner's 320 ps slew in each mode, ``_64209_/Y`` at 348.8 ps
   * - slack
     - fail, 30 of 54 items pass. Setup -24.2 ps in gen5 and gen4 (5 of 79,492 endpoints, ``noc1_wready`` to
       the clock gate of ``u_noc1.g_line_strb``). Hold on the link inputs -309.4, -234.6 and -196.5 ps at the
       slow, typical and fast corners (1,056 of 79,456 endpoints, the same count at every corner: the 61 more
       at the fast corner before the VT swap are gone). Output setup on the link outputs -125.1 ps in gen5 and
       -550.4 ps in gen4 at the slow corner. Output hold in shift -23.0, -27.6 and -30.8 ps at the slow,
       typical and fast corners (``u_port7/rate_ack`` to ``p7_rate_ack``, ``u_port4/rx_np_ready``; 992 to
       1,072 of 2,493 endpoints), which had no pending row, so the check fails
   * - antenna, frozen, rebuilt
     - not applicable

The earlier run also had 24 failing slack items under its single slack row and printed 12 of them, none in
shift; whether the other 12 were these shift items is not known, since that run wrote no report. In shift the budget counts from the mean arrival at the top's
own sclk registers, and the partitions' link registers are clocked ahead of it (the own tree check reads the
port registers up to 90.0 ps from their clock's mean).

The timing audit ran its three modes one after another: gen5 from 06:39 to 07:54 (74 minutes, beside DRC,
LVS, power and the own checks), shift from 08:10 to 09:45 (94 minutes), and gen4 from 09:52, 4 h 19 min into
the run; its gen4 session was in its first pass (388 of 5,677 ports at 10:06) when the run was stopped to land,
without a verdict, ``report.json`` or record. At gen5's pace, a whole run takes more than five and a half
hours. The ir check printed at 15,429 s: open at 7.05% on VDD and 5.76% on VSS, as below.

A second run, ``--only routing,ir,levels,goals,bench -j 3 --out build/signoff/atu_top.rest``, beside it:
bench passes (33 of 33 items); ir is open at 7.05% on VDD (49.4 mV at ``u_port7``) and 5.76% on VSS (40.3 mV at
``u_port1``), as before the VT swap (3,135 s). Routing, levels and goals had not printed when it was stopped at 10:01, to
leave memory for a CI run.
