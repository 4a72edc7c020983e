top_route_06: the top routed clean on run top_place_09's global route
=====================================================================

What was run
------------

In the main build folder, on run top_place_09's global route (placement density 0.50, scan chains ordered by
clock gate) and the partition of run port_route_07:

- ``make -o port-views NUM_THREADS=8 top-route-detail`` at commit fbace23: the first detailed-route stage
  (``flow/route_detail_top.tcl``, 14 threads, last pass 6).
- ``make -o port-views -j2 NUM_THREADS=8 top-views top-final-report`` at commit ee4ecd6: the second stage
  (``flow/route_clean_top.tcl``) with the clock trees' non-default rules on. It was stopped in its third pass,
  see below.
- The same command at commit b0e5937, with those rules taken off before the router call: the second stage,
  then the touch-up stage and the stages after it.

First detailed-route stage
--------------------------

Seven passes in 1 h 35 min (started 14:46 UTC, database written at 16:21), memory peak 41,296 MB. Against run
top_route_05 (run top_place_07's global route, same stage and thread count):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations after it
     - 29,262
     - 4,805
     - 3,704
     - 258
     - 54
     - 28
     - 27
   * - Elapsed (min)
     - 19
     - 29
     - 19
     - 13
     - 4
     - 4
     - 2
   * - top_route_05, violations
     - 35,959
     - 9,258
     - 8,130
     - 1,439
     - 800
     - 373
     - 245

The 27 left lie in seven 10 um bins, 13 of them in the bin at x 310, y 120 um (``u_noc1``'s queue registers
beside its RAMs, where all 245 of run top_route_05 lay), 5 at x 320, y 140, and the rest near x 290 to 330,
y 80 and 370 to 400 um. Ten name ``axi_wdata[681]`` and most of the others the clock nets of NoC queue and
assembly gates (``/var/cache`` copy of the stage's ``drc.rpt``, read with a short script that bins the
markers; neither is committed).

Second stage, with the non-default rules on
-------------------------------------------

The router's call on the first stage's database reworked every tile in its first pass and ended it at 1,843
violations; its second pass ended at 1,843 again. Of the 1,843, 1,817 were metal spacings on M1 (915) and M2
(902), and every one of those names a clock net (for example
``clknet_0_u_noc1.g_read_part[2].g_read_id[13].gated_clk`` against VDD and VSS, and against its own clock gate's
pins). A session on the first stage's database (reads only) found 528 nets with the tree builder's
non-default rules (``CTS_NDR_*``, double spacing), these nets among them. The first stage ended at 27 with the
same rules on, so a call on a routed database judges those wires otherwise than the call that laid them; the
cause inside the router was not read. The stage was stopped 43 minutes in, in its third pass.

The second stage now takes the rules off every net before its call (``flow/route_clean_top.tcl``, commit
b0e5937), so that it and the touch-up stage after it judge the wires by the technology's rules, which are
those that sign-off checks. How many clock wires lost their double spacing in the calls after it was not
measured.

Second stage, with the rules off
--------------------------------

``route_clean: non-default rules taken off 528 nets``; six passes in 19 minutes, memory peak 37,100 MB:
17, 17, 17, 3, 3 and 0 violations (the first two passes about 8 minutes each, the rest under half a minute).
The top's routed database has no router violation.

Touch-up stage
--------------

On the clean database, with its own extraction (737,526 RC segments):

.. code-block:: text

   touchup: before
   worst slack max -93.6
   worst slack min -40.1
   touchup: 2 clock leaves split
   [INFO RSZ-0034] Found 139 slew violations.
   [INFO RSZ-0094] Found 566 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 301 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 282 hold buffers.
   touchup: 728 cells changed, 15912 nets of their neighbours
   touchup: 17418 nets routed again

Setup reads -93.6 ps on the routed extraction, against -43.6 ps on the global route's estimate (run
top_place_09). The 728 changed cells put 15,912 nets of their neighbours (cells within 1 um) into the new
route as well, and the router's first pass ended at 45,729 violations, more than the first stage's first
pass from global route (29,262).

The router's six passes took 53 minutes (45,729, 2,512, 1,211, 59, 1 and 0 violations; memory peak 38,646 MB)
and left no violation. The stage's extraction after it:

.. code-block:: text

   touchup: after
   worst slack max -136.2
   worst slack min -28.9

The repairs did not gain what the new route lost: setup went from -93.6 to -136.2 ps. A session on the
stage's database with its extraction (reads only, ``report_checks``, not committed) puts the worst path from
``u_noc0.read_entry[15]_reg`` to ``u_noc0.g_return[0].data_n[32]_reg`` (318 fclk endpoints fail, TNS
-18,354.6 ps). Of its 904 ps of data path, 240 ps lie in one step: ``place9553`` (BUFx6f, x 309.5 um) drives
13 buffers 48 to 73 um east of it (x 357 to 382 um, at the die's east edge), among them the touch-up's clone
``clone26805``, whose nine loads lie beside it.

Final stage, report and views
-----------------------------

The final stage (fill, extraction, slow-corner SDF, GDS with the partition's GDS merged in) and the flow's
report on its extraction (``build/atu_top/report_final``):

.. code-block:: text

   group              wns_ps       tns_ps  failing
   fclk               -136.2     -18354.6      318
   cclk               4156.0          0.0        0
   sclk               4289.3          0.0        0
   block_inputs        102.8          0.0        0
   block_outputs        14.5          0.0        0
   path_delay          604.5          0.0        0
   setup_slow         -136.2
   hold_slow            -8.3
   setup_fast          104.3
   hold_fast           -28.9
   cells 58883  flops 14690  macros_um2 144471.5  cells_um2 10125.6  core_um2 192941.2  utilization_pct 80.3  target_pct 53
   vt_share_pct  LVT 83.8  RVT 15.1  SLVT 1.2

The report lists 56 pins over Liberty's 320 ps of slew at the slow corner. The worst 16 (635 to 640 ps) are
the inputs of the port buffers of constant NoC address bits (``noc0_awaddr[0]`` and on), all on the net of
one tie cell (``TIELOx1`` ``_47201_``, net ``_27952_``), which reaches them across the die.

The views stage wrote one Liberty file, ``atu_top_fast.lib``, and passed, since its checkpoint is that file.
The top's flow SDC reads the partition's clock latency in a loop over a variable named ``view``, and
``flow/views.tcl`` named its file after the same variable once that SDC had been read. So every session, the
slow one too, wrote the fast name, and the last one (fast) stood. The loop stands in the flow SDC of the earlier top
runs too, whose views were not read again. ``flow/views.tcl`` now keeps the name apart (commit 8ddcdb2), and
the views stages of both levels fail unless all three files stand, each naming its own library. That test
failed on this run's first views folder (``views: no slow view of atu_top``). The rerun wrote all three top
views. The partition's views, due again as ``flow/views.tcl`` had changed, came out byte for byte as before,
so the top's stages kept their keys.

.. image:: atu_top_route_06.png

The routed top of this run, from the final report stage (``flow/report.tcl``), scaled to 1,200 pixels high.

Sign-off, in part
-----------------

``signoff run signoff/atu_top.toml -j 6 --only placement,macros,grid,routing,antenna --out
build/signoff/atu_top.layout`` on this run's final database and GDS: placement (4 of 4), grid (7 of 7) and
routing (5 of 5, 1,180 s) pass; antenna is not applicable; macros passes 11 of its 12 items and fails on
the pending row ``atu_top:macros``, under which nothing fails now, so the row is removed. Not run on this top:
the rest of sign-off (DRC, LVS, timing, power, IR, the logic and function checks, levels, record) and our own
checks (flat timing, tree figures, IR, channels, SLVT share, reset and scan flush), since the top's timing
misses by 136 ps and a full run takes more time than this session had left.

What changed for the next pass
------------------------------

- A stage that runs empties its folder first (``Makefile``, stage runner, commit ee4ecd6), so that a report
  that a tool writes only on a finding is never left over from an earlier run (runs/top_place_09.rst).
- The second detailed-route stage writes the first stage's database unchanged when the first stage's log ends
  at 0 violations (commit ee4ecd6), and takes the non-default rules off before its call (commit b0e5937).
- ``flow/views.tcl`` keeps the view's name apart from the SDC's variables, and the views stages check that
  every corner's file stands (commit 8ddcdb2). The stage runner sends the whole stage command to the
  stage's log and fails a stage that wrote no log.
- Not changed yet: the touch-up's neighbour rule. It dates from the partition's touch-up, before the router
  calls retried on DRT-1231 (``flow/drt_retry.tcl``); at the top it routes 22 times as many nets again as it
  changes cells. It lies in ``flow/touchup.tcl``, which the partition's keys include.
- Not changed yet either: the NoC path through ``place9553``, whose loads lie 48 to 73 um from it, and the
  one tie cell for all constant port bits; both are for the top's placement and repair stages, whose effect
  shows only after the next detailed route.
