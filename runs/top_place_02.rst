atu_top placement 02: NoC pins registered, reads paced
======================================================

Placement of the top with the RTL of commit 3ad3fc3 (``make all NUM_THREADS=8``), the eight partitions as
macros with views written from the partition after a trial clock tree, one corner a session. Slow corner,
5% OCV, 3% setup uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 01 (first NoC)
     - Run 02 WNS (ps)
     - Run 02 TNS (ps)
     - Failing endpoints
   * - fclk (909 ps)
     - -229.4
     - +48.2
     - 0.0
     - 0
   * - paths into the strips
     - +38.3
     - +21.7
     - 0.0
     - 0
   * - paths out of the strips
     - +14.4
     - -9.9
     - -9.9
     - 1
   * - cclk, sclk
     - met
     - +4,301.2, +2,447.9
     - 0.0
     - 0
   * - crossing bounds
     - +777.3
     - +736.8
     - 0.0
     - 0

The one miss, 1.1% of the period, runs from ``u_port0``'s R data pins into
``u_noc0.g_return[0].data_n[33]_reg`` and rests on the partition's estimated view. Hold with ideal clocks
reads -7.3 ps before repair.

Cells of the top's own logic: 35,910 after synthesis, 40,864 after placement, 14,682 flops. Utilization of the
top core (partitions and macros included) 79.0%. Global routing to M7: no overflow; usage at most 26.2% (M3),
M7 9.9%; 1,054,558 um of wire.

.. image:: atu_top_place.png
