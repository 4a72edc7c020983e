Runs
====

One row a deciding run, newest last. WNS and TNS are the worst setup figures of the run's slowest-margin clock
at the slow corner with 5% OCV. Up to placement the clocks are ideal and hold is read before any repair; from
the clock tree on, clocks are propagated and hold is the worst of both corners after repair. DRC is not run
before routing. Area is cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - port_place_01
     - c846cea
     - placement
     - -244.0 (lclk5)
     - -6,382.4
     - not read
     - 0
     - not run
     - 5,764.1
   * - port_place_02
     - f0b4f63
     - placement
     - +1.3 (fclk)
     - 0.0
     - not read
     - 0
     - not run
     - 6,248.0
   * - top_place_01, first views
     - 0d81e3a
     - placement
     - -1,294.7 (fclk)
     - -1,245,663
     - not read
     - 0
     - not run
     - 8,540.6
   * - top_place_01, tree views
     - 0d81e3a
     - placement
     - -229.4 (fclk)
     - -19,475.2
     - -7.3
     - 0
     - not run
     - 8,467.4
   * - port_place_03
     - 3ad3fc3
     - placement
     - -1.4 (fclk)
     - -1.4
     - -7.3
     - 0
     - not run
     - 6,085.9
   * - top_place_02
     - 3ad3fc3
     - placement
     - -9.9 (strip outputs, fclk)
     - -9.9
     - -7.3
     - 0
     - not run
     - 8,338.8
   * - port_route_01
     - 457f5fa (RTL), 9833aa7 (flow)
     - GDS, whole sign-off
     - -32.3 (fclk, extracted)
     - -64.0
     - -5.3 (fast corner)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,773.2
   * - top_route_01
     - 3ea3616 (RTL), 033838a (flow)
     - detailed route started; the machine was shut down during detailed routing, and the run is lost
     - -223.7 (link outputs, global route)
     - -248,734.7
     - -357.6 (link inputs)
     - 0
     - not run yet
     - 9,121.7
   * - port_route_02, frozen RTL
     - e4e708a (RTL), 46b198c (flow)
     - global route; the machine was shut down during detailed routing, and the run is lost
     - not read
     -
     -
     - 0
     - not run
     - 6,719.9
   * - port_route_03, before the repair stage
     - e4e708a (RTL), 95287d4 (flow)
     - GDS, whole sign-off
     - -40.0 (fclk, extracted)
     - -233.1
     - +2.5 (fast corner)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,897.8
   * - port_route_03, after the repair stage
     - e4e708a (RTL), 845090d (flow)
     - GDS, whole sign-off
     - -43.0 (fclk, extracted)
     - -754.2
     - -7.6 (fast corner)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,925.5
   * - top_route_02
     - e4e708a (RTL), 845090d to 07311b2 (flow to global route), 8c736d7 (detailed route, final)
     - GDS, sign-off in part (clocks, routing, IR and DRC stopped before they ended)
     - -208.7 (fclk, extracted, sign-off)
     - -108,674.3 (flow report)
     - -150.9 (flow report, fast corner)
     - 0
     - 0 router violations; DRC not judged
     - 9,325.6
   * - top_place_03, trials on port_route_03's views
     - 394b65c (RTL), 5e52212 (flow, trial A)
     - global route (trial A); tree stage with repair in separate sessions
     - -188.7 (fclk, global route, no timing repair); -67.2 at the tree stage before repair, -1.2 after
     - -70,245.5 (global route)
     - -168.9 (global route); -106.6 after an hour of hold repair at the tree stage
     - 0
     - not run
     - not read
   * - port_route_04
     - e4e708a (RTL), 5e52212 (flow)
     - GDS, whole sign-off
     - -1.3 (AXI output, sign-off); -1.1 (fclk, flow report)
     - -2.2 (flow report)
     - +9.6 (fast corner)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,877.6
   * - top_route_03, on port_route_04
     - 394b65c (RTL), 0e511d3 (flow)
     - tree stage; global route running when recorded
     - +5.3 (tree stage, placement estimates, after setup repair)
     - 0.0
     - -72.1 (tree stage, after 5,294 hold buffers)
     - not run
     - not run
     - not read
   * - port_route_05
     - e4e708a (RTL), 465770a (flow); views 13304cd
     - GDS, whole sign-off with its record; touch-up stage not through
     - -1.2 (AXI input path, sign-off); +2.6 (fclk, flow report)
     - -1.2 (sign-off)
     - +10.7 (fast corner, sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,852.6

   * - port_route_06
     - e4e708a (RTL); flow of the commit that adds its record
     - GDS, whole sign-off with its record: SIGNOFF PASS
     - +10.1 (sign-off); +14.3 (fclk, flow report)
     - 0.0
     - +11.9 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,860.0

   * - top_place_05, trial A, on port_route_05's views
     - 394b65c (RTL); flow of the commit that adds its record
     - tree stage
     - -76.3 (tree stage, after hold repair)
     - -3,817.5
     - -53.4 (tree stage, after 265 hold buffers)
     - not run
     - not run
     - not read

   * - port_route_07
     - e4e708a (RTL); flow of the commit that adds its record
     - GDS, whole sign-off with its record: SIGNOFF PASS
     - +6.3 (sign-off); +9.4 (fclk, flow report)
     - 0.0
     - +7.1 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,857.0

   * - top_place_06, on port_route_07's views
     - 394b65c (RTL); 43b16d9 (flow)
     - tree stage; global route running when recorded
     - -23.8 (tree stage, after repair, trim and legalization)
     - -238.9
     - -64.6 (tree stage, after 106 hold buffers)
     - not run
     - not run
     - not read

   * - top_place_07, on port_route_07's views
     - 394b65c (RTL); 34798b1 (tree stage), 3a9f623 (global route)
     - global route
     - -44.0 (global route, after repair and legalization); -10.3 at the tree stage
     - -318.7
     - -42.0 (global route); -47.6 at the tree stage
     - 0 (global route)
     - not run
     - not read
   * - top_route_04, top_place_07's global route
     - 1a18b89
     - detailed route, stopped after 15 passes with 25 violations; nothing saved
     - not read
     - not read
     - not read
     - 0 (global route)
     - not run
     - not read
   * - top_route_05, top_place_07's global route
     - 8dd0a26
     - first detailed-route stage (seven passes): 245 violations, all in one NoC patch; second stage stopped
     - not read
     - not read
     - not read
     - 0 (global route)
     - not run
     - not read
   * - top_place_08, scan chains ordered by clock gate
     - 8bfeb21
     - global route
     - -87.9 (global route, after repair and legalization); -11.2 at the tree stage
     - -544.4
     - -38.3 (global route); -48.0 at the tree stage
     - 0 (global route)
     - not run
     - not read
   * - top_place_09, placement density 0.50
     - 1b42607
     - global route
     - -43.6 (global route, after repair and legalization); -38.8 at the tree stage
     - -323.0
     - -33.2 (global route); -45.6 at the tree stage
     - 0 (global route)
     - not run
     - not read

   * - top_route_06, top_place_09's global route
     - 8ddcdb2
     - routed without router violations (two detailed-route stages, touch-up), final, GDS, views; sign-off in part
     - -136.2 (final extraction, after the touch-up); -93.6 before the touch-up's repairs
     - -18,354.6
     - -28.9 (fast corner); -8.3 at the slow corner
     - 0 (global route)
     - not run
     - 10,125.6
   * - top_place_10, trial on the partition's tree-stage views
     - fb63aad
     - global route
     - -1.1 (global route, with the RAM clock session); -7.0 without it
     - -1.1
     - -28.9 (global route); -28.9 at the tree stage
     - one gcell over by one in the first global route's congestion report; the stage went on
     - not run
     - not read

   * - top_place_11, trials on the tree-stage views (read-data floorplans, RAM input hold)
     - 5e882a7
     - placement (floorplans); tree stage's second session (hold)
     - +8.5 (tree stage, after the RAM input hold mend)
     - 0.0
     - -6.8 (tree stage, after the mend); -34.8 before it
     - not run
     - not run
     - not read

   * - top_place_12, on the rebuilt partition's final views
     - 5e882a7
     - global route
     - -35.8 (global route, after repair and the incremental route); -1.6 at the tree stage
     - -469.3
     - -23.6 (global route); -21.8 at the tree stage
     - 0 (global route)
     - not run
     - not read
   * - port_route_08
     - 5e8823d (RTL); flow of run port_route_07
     - GDS, whole sign-off: SIGNOFF FAIL (slack, record)
     - -8.2 (sign-off, 7 endpoints); -7.9 (fclk, flow report)
     - -31.0 (sign-off)
     - +12.3 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,925.0
   * - top_place_13, current RTL, on port_route_08's route-stage views
     - c8abc0c (RTL); flow of the commit that adds its record
     - placement
     - +0.2 (fclk, ideal clocks)
     - 0.0
     - +11.9 (before repair)
     - 0
     - not run
     - 19,405.2
   * - port_route_09, a setup ECO stage on port_route_08
     - 5e8823d (RTL); flow of the commit that adds its record
     - GDS, whole sign-off: SIGNOFF PASS
     - +7.8 (sign-off); +8.0 (fclk, flow report)
     - 0.0
     - +12.3 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 6,924.9
   * - top_place_14, current RTL, on port_route_09's final views
     - c8abc0c (RTL); flow of the commit that adds its record
     - global route
     - -28.9 (fclk, global route); -68.5 at the tree stage
     - -205.3
     - -28.4 (global route); -11.6 at the tree stage
     - 0 (global route)
     - not run
     - not read
   * - top_place_15, trial T3 on port_route_09's final views
     - c8abc0c (RTL); flow of the commit that adds its record
     - global route
     - +8.9 (fclk, global route); -20.7 at the tree stage
     - 0.0
     - -38.5 (global route); -12.4 at the tree stage
     - 0 (global route)
     - not run
     - not read
   * - port_route_10, the 16-piece read queue
     - 3d43f6b (RTL); flow of commit cf3276d
     - GDS, whole sign-off: SIGNOFF PASS
     - +11.1 (sign-off); +10.2 (fclk, flow report)
     - 0.0
     - +11.2 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC items
     - 7,598.0
   * - top_route_07, the top on the current RTL
     - 3d43f6b (RTL); flow of commit 6f4d21b, detailed route at 12 threads, then the VT swap stage of commit
       43940cd on the second route stage's database
     - GDS and views; whole sign-off stopped in its timing audit, before a verdict
     - -24.2 (sign-off); -13.8 (flow report, -27.6 before the VT swap); -7.2 at global route
     - -15.4 (fclk, flow report)
     - -0.4 (flow report, -11.1 before the VT swap); the top's own hold passes in sign-off, the link ports
       read -309.4 there (sign-off counts them from the clock port)
     - 0 (global route)
     - 0 router violations; DRC and LVS pass
     - 21,256.4

``runs/signoff.csv`` is written by ``signoff run --record`` (the figures of the last recorded run of each level).

Records: top_route_07.rst, port_route_10.rst, top_place_15.rst, top_place_14.rst, port_route_09.rst, top_place_13.rst, port_route_08.rst, top_place_12.rst, top_place_11.rst, top_place_10.rst, top_route_06.rst, top_place_09.rst, top_place_08.rst, top_route_05.rst, rate_switch_01.rst, top_route_04.rst, top_place_07.rst, top_place_06.rst, port_route_07.rst, port_route_06.rst, top_place_05.rst, port_route_05.rst, top_place_04.rst, top_ir_01.rst (the own IR check on top_route_02), top_route_03.rst, port_route_04.rst, top_place_03.rst, port_route_03.rst, top_route_02.rst, port_route_01.rst, top_route_01.rst, rtl_freeze.rst, port_place_01.rst, port_place_02.rst, port_place_03.rst, top_place_01.rst, top_place_02.rst,
sizing.rst, bench_workload.rst.
