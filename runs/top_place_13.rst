Top place 13: the top on the current RTL, placed on the partition's route-stage views
=====================================================================================

A trial of the top's floorplan and placement on the RTL of commit c8abc0c, whose read return holds six lines
for each partition (review case X20). The partition views were written from the detailed-route database of run
port_route_08 (``VIEW_STAGE=route_detail``, placement parasitics) while that run's later stages went on, in a
build folder of its own, with ``make -o port-views -o port-final NUM_THREADS=6 top-place`` and then
``top-report`` at four threads (which placed again at that count). The flow is that of the commit that adds
this record, with the logic column widened from 40 to 90 um.

Synthesis of the top's own logic (``make top-synth``), before and after the RTL changes:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Cell area (um2)
   * - 9d7c775
     - 35,629
     - 14,682
     - 6,617.8
   * - c8abc0c
     - 73,087
     - 37,264
     - 15,085.0

The hold lines are 24,576 of the flops (2 NoC ports x 4 partitions x 6 lines x 512 bits), and their quarter
selects and load enables most of the other new cells. At the old column width the placed top would have had
about twice the cell density of run top_place_09, so the column is now 90 um wide and the die 437.184 x 503.424
um (was 383.952). The bump feed points follow from the new grid (``make power-sources``).

Placement (flow report, ideal clocks, slow corner):

.. code-block:: text

   fclk                  0.2          0.0        0
   block_inputs         48.6          0.0        0
   block_outputs         2.7          0.0        0
   hold_default         11.9
   cells 87711  flops 37264  macros_um2 144471.5  cells_um2 19405.2  core_um2 217999.2  utilization_pct 75.4  target_pct 53

The report's global route of the placed cells has no overflow (M3 30.4% used, the most of any layer). The worst
fclk path runs from ``noc0_wready`` to ``u_noc0.u_pong_low`` (the retry path of the drain, as before). The
picture (``runs/atu_top_place_13.png``) shows the logic filling the column's width beside ports 1 to 3 and 5 to
7, and the column's north ends beside ports 0 and 4 mostly empty, so the width is enough for placement; whether
it holds after the tree's hold cells has not been seen.

Not run: the tree stage and everything after it, on these or on the final views. The utilization figure counts
the partitions as macros, so the logic column's own density was read from the picture only.
