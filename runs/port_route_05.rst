atu_port route 05: the link clock mux at its tree's root, then a touch-up stage
===============================================================================

The partition at the frozen RTL (its files unchanged since commit e4e708a) on the outline of RTL freeze, from
the tree stage on (synthesis to placement as in run port_route_04, whose stage keys still held) with the flow
of commit 465770a, ``NUM_THREADS=8``, by ``make port-final-report port-views``. ``signoff run`` then judged it
in full with ``--record`` (folder ``build/signoff/atu_port``, 25 minutes at ``-j 10``).

What changed in the flow, and why
---------------------------------

- The tree stage moves the link clock's glitch-free mux and its enable flops to the test mux at the root of
  the link tree, after the tree builder has put that mux at the middle of its registers (11 cells moved), and
  clock wires get repeaters every 40 um. In run port_route_04 the merge gate drove a 137 um wire into the test
  mux.
- The views also give the partition's mean sclk arrival (``flow/views.tcl``), for a spine of the partitions'
  sclk pins at the top.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Tree stage, placement estimates
     - -1.5
     - +11.8
     - 5,981 hold buffers; branch balancing lclk5: means 443.3 to 501.4 ps (21 buffers, 42 gates moved up),
       fclk 254.4 to 324.0 ps
   * - Global route, before and after repair
     - -27.8, then -14.5 (TNS -20.0)
     - -0.5, then +5.6
     - 286 hold buffers, no overflow
   * - Detailed route
     -
     -
     - 0 violations, 40 min 47 s, 17.3 GB peak, 491,356 vias
   * - Repair stage, flow's extraction, before and after
     - -25.6, then +10.3
     - +3.5, then +15.0
     - 367 hold buffers, 10 clock leaves moved; router on the kept guides: 46 min 55 s, 19.1 GB peak
   * - Final, flow's report (extracted, both corners)
     - +2.6 (fclk)
     - +25.4 (slow), +11.0 (fast)
     - 45,363 cells, 8,892 flops, cell area 6,852.6 um2, utilization 53.4%; LVT 83.5%, RVT 15.8%, SLVT 0.7%

Sign-off of this database
-------------------------

25 checks pass (DRC, LVS, IR 0.59%, power 63.0 mW, routing, equiv, rtl, gatesim, mutants, crossings,
constrained, exceptions, sdc, corners, and the rest). Open:

- slack: setup -1.2 ps at the slow corner on one endpoint, ``axi_wready`` to ``u_axi.axi_wdata[5]_reg/D``
  (gen5 and gen4): the input fans out to 71 loads through ``place4817`` (77.8 fF), and the AOI21x1 behind it
  takes 90.6 ps. Hold passes (+10.7 ps at the fast corner).
- clocks: 9 of 8,892 register clock pins over 60 ps of slew at the typical corner, worst 64.8 ps on
  ``u_rob.u_landed_fifo.store[3][2]_reg`` (run port_route_04: 21 pins, 77.1 ps).
- record: the row of ``signoff/pending`` for the record stood, though the run wrote its figures to
  ``runs/signoff.csv``; the row is gone.

Own checks on this database: four-state reset passes (27 s), scan flush of the 4 chains passes (86 s), and the
rate switch passes (18 reads and 18 writes across Gen5 to Gen4 and back; shortest mux output pulse 519 ps
high, 481 ps low, against 450; 1,010 s).

Link clock tree
---------------

Measured on the final database with the flow's extraction, at the slow corner, from the merge gate's output to
the 6,884 lclk5 registers (the glitch-free mux's enable flops left out):

.. list-table::
   :header-rows: 1

   * - Run
     - Skew
     - Insertion
   * - port_route_03
     - 172.7 ps
     - 518.0 ps
   * - port_route_04
     - 33.3 ps
     - 429.5 ps
   * - port_route_05
     - 87.9 ps
     - 365.4 ps

With the mux at the root the insertion fell by 64 ps, and still misses 350 ps by 15.4 ps; the skew rose over
the 80 ps limit: the branch balancing left the gated branches' means 58 ps apart (443.3 to 501.4 ps after
eight rounds, against 26 ps in run port_route_04), and routing added the rest. The fclk registers of the
partition lie within 78.6 ps (271.5 to 350.1 ps).

Touch-up stage
--------------

The last two misses are to be fixed by ECO on the routed database, as a stage of its own between the repair
stage and the final stage (``flow/touchup.tcl``, ``make port-touchup``): the repair stage's routed database,
its own extraction, the clock leaves over 70 ps of slew at the slow corner (one: ``clknet_leaf_4_fabric_clk``,
22 loads, 90.3 ps) get their buffer at their loads' middle, setup is repaired within 15 ps and hold within the
usual margin (14 cells resized, 1 cloned, 91 hold buffers), and only the nets of the changed cells and of
their neighbours within 1 um are routed again (5,041 nets). Three attempts, none through yet:

1. With the extraction in the same session, the router met 940,838 violations on the kept wires at 60% of its
   first pass: ``extract_parasitics`` drops the router's patches from the database. Stopped; the extraction
   now runs in a session of its own (``flow/touchup_extract.tcl``).
2. With that, and only the changed cells' 208 nets routed again, the router stopped in its third pass with
   DRT-1231 (no access point for ``u_rx.g_wq[0].entry[22]_reg/D``, a neighbour's pin). The neighbours' nets
   now go too, and the stage starts the router again on the named pin's net, up to four times.
3. With the neighbours (5,041 nets), the router passed 9,979 and then 730 violations and stopped in its third
   pass with DRT-1231 at ``u_split.cut_block[45]_reg/SI``; the retry did not find the instance, since it
   stripped the escapes of the router's name. Fixed, not run again.

A copy of the stage that routes every net again on the kept guides, as the repair stage does, ran beside
the third attempt in a build folder of its own (six threads, 67 minutes; router 15,351, 1,843, 1,431 and at
last 0 violations). Its flow report read setup +11.5 ps and hold +12.9 ps; the final stage and
``signoff run --only slack,clocks`` on it (``-D build=`` that folder) read setup +9.0 ps and hold +12.6 ps in
every mode and corner, so the setup miss is mended. The clock leaf got worse: 9 pins over 60 ps at the typical
corner, worst 74.5 ps on ``u_rob.u_landed_fifo.store[3][2]_reg`` (97.4 ps at the slow corner), since the
leaf's buffer, moved to the middle of its 22 loads, now takes a longer wire from the level above. The leaf
needs its far registers moved to other leaves or a second buffer instead. That copy's script is not the
committed one (it destroys every wire), and nothing of it is in the chain.

The final stage, views and sign-off above are of the repair stage's database, and the final stage still
reads it: ``make port-touchup`` runs the touch-up on its own until its router goes through.
``runs/signoff.csv`` holds this sign-off run's figures.

.. image:: atu_port_route_05.png

The routed partition of this run, from the final stage's report (``flow/report.tcl``), scaled to 1,200
pixels.
