atu_port placement 02: delay-driven mapping, eight windows
==========================================================

Placement of the partition after the delay-driven ABC script, ``WINDOWS`` = 8, RTL of commit f0b4f63, strip
255 x 51 um, ``make port-report`` at six threads.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 01 WNS (ps)
     - Run 02 WNS (ps)
     - Run 02 TNS (ps)
   * - lclk5
     - -244.0
     - +3.1
     - 0.0
   * - fclk
     - 0.0
     - +1.3
     - 0.0
   * - crossing bounds (path delay)
     - not read
     - +121.3
     - 0.0
   * - gating checks
     - not read
     - +351.9
     - 0.0

Cells 38,110 after placement, 9,021 flops, cell area 6,248.0 um2, utilization 62.0%.

Both clocks met, with little margin on lclk5. A run of the sign-off constraints on a synthesized netlist then
showed the path from the cclk window offset fields through the offset select and the 41-bit add at -523 ps
against the 900 ps crossing bound. We moved the offset select a cycle ahead of the add (commit 69e2e2b), so the
first lclk register after the fields is reached through one AND-OR select, at the cost of one link cycle of
header-to-crossing latency (7 of 8). Placement 03 has the result.
