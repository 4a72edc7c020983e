atu_top placement 01: views without a clock tree, and deep NoC inputs
=====================================================================

First placements of the top with the partition as a macro (``make top-report``), slow corner, 5% OCV.

.. list-table::
   :header-rows: 1

   * - Run
     - fclk WNS (ps)
     - fclk TNS (ps)
     - Failing endpoints
     - Cause
   * - views from the placed partition
     - -1,294.7
     - -1,245,663
     - 4,034
     - the partition's timing model carried 1.8 ns of clock latency, because its clock nets had no tree yet
   * - views after a trial tree
     - -229.4
     - -19,475
     - 704
     - ``noc*_bid`` arrives at 50% of the period and fed about 15 gates into ``bready_q`` and ``b_count``
   * - NoC inputs registered
     - +55.0
     - 0.0
     - 0
     -

The report lines of the first run were ``-1789.2 -907.5 macro clock tree delay`` on every path into a strip.
We added a clock tree stage for the partition (``flow/cts.tcl``) and write its views from that database, one
corner a session. They stay estimates until the partition is routed.

The NoC inputs now reach their first flop through a few gates (commit of the NoC timing change). The 512-bit
W data outputs leave from a register.

Cells of the top's own logic: 43,448 in the first run, 35,383 in the last, against the specification's 30,000
(twice the requirements' estimate of 15,000). Utilization of the top core 79%, no global-route overflow.
Not checked: hold, the link ports across the hierarchy (flat timing), routing.
