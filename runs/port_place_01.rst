atu_port placement 01: the offset add as a ripple chain
=======================================================

First full placement of the partition on the 255 x 51 um strip (RTL of commit c846cea, ``WINDOWS`` = 8,
``make port-report``). Slow corner, 5% OCV, 3% setup uncertainty, ideal clocks, scan flops swapped in.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - lclk5
     - -244.0
     - -6,382.4
     - 55
   * - fclk
     - 0.0
     - 0.0
     - 0

Cells: 34,987 after synthesis and 35,663 after placement, 8,412 flops, utilization 58.2% of the core.

Every failing path ran from ``u_match.hit[*]_reg`` through the window offset select and the 41-bit add into
``u_xlate.g_rq[*].entry[*]_reg``. The path had about 30 gates in a row, because ABC's area rewriting had mapped
the adder as a ripple chain. The RTL was not the cause.

We changed the synthesis script to a delay-driven ABC script (``&st; &if -g; &synch2; &nf``, target 700 ps),
which balances the adder, for 3.8% more cells. The offset select was later moved a cycle ahead of the add for the
crossing bound (see placement 02).

Not checked in this run: hold, clock trees, routing.
