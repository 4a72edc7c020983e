atu_port placement 03: four windows, the sizing run
===================================================

Placement of the partition at ``WINDOWS`` = 4 with the RTL of commit 3ad3fc3 (``make all NUM_THREADS=8``),
strip 255 x 51 um. Slow corner, 5% OCV on cells and nets, 10% on the macros, 3% setup uncertainty, ideal clocks,
scan flops swapped in. The same figures came from an earlier run at six threads.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - lclk5 (1,000 ps)
     - +28.1
     - 0.0
     - 0
   * - lclk4 (2,000 ps)
     - +1,835.7
     - 0.0
     - 0
   * - fclk (909 ps)
     - -1.4
     - -1.4
     - 1
   * - cclk, sclk
     - +4,015.1, +1,399.9
     - 0.0
     - 0
   * - crossing bounds (900 ps)
     - +248.0
     - 0.0
     - 0
   * - gating checks
     - +339.7
     - 0.0
     - 0

Hold with ideal clocks reads -7.3 ps before any hold repair, which comes with the clock tree.

Cells 34,967 after synthesis and 36,756 after placement, 8,896 flops, six macros (1,591.7 um2), cell area
6,085.9 um2, utilization 60.7% of a 12,697 um2 core. SLVT share 0% (LVT 98.7%, RVT 1.3%).
Global routing: no overflow; usage M2 32.8%, M3 24.3%, M4 26.6%, M5 3.7%, M6 26.0%; 333,943 um of wire.

Worst paths:

- lclk5 ``u_order.read_slot[1]_reg`` to ``u_cmd_cdc.u_read_fifo.store[15][46]_reg``, the fence pop and the read
  command FIFO write in one cycle, +28.1 ps.
- fclk ``axi_wready`` (65% of the period outside) to ``u_axi.axi_wdata[102]_reg``, -1.4 ps, 0.15% of the period.

Both clocks are within the 5% target. The strip is 7.7 points above the 53% that the outline must give at RTL
freeze, which needs about 265 x 53 um at this size.

.. image:: atu_port_place.png
