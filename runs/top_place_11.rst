top_place_11: trials on the NoC read-data placement and the RAM input hold
==========================================================================

What was run
------------

All trials ran in scratch build folders (not the main one), on the views that trial top_place_10 wrote from
the partition's tree-stage database (``flow/views.tcl`` with ``VIEW_STAGE=cts``, one session a corner), beside
the partition's touch-up stage in the main build folder. Figures are in ps; the sessions that read timing
(``report_checks``, ``get_property slack_min``) used placement estimates, with both corners loaded.

1. Where trial top_place_10's hold miss comes from: a session on its global-route database (after the RAM
   clock session), reads only.
2. ``repair_timing -hold -hold_margin 10 -verbose`` in a session of its own on that database.
3. Three floorplans that keep the NoC read-data input registers (``u_noc*.rin_data``) out of the strip east
   of the RAM column, each through ``make BUILD=<scratch> -o port-views NUM_THREADS=6 top-place``.
4. The RAM input hold mend of ``flow/macro_clock_top.tcl`` (this commit) on a copy of trial top_place_10's
   tree-stage database after its RAM clock session, 3 and 4 threads.

The hold miss at the RAMs
-------------------------

Trial top_place_10's global route ended at -28.9 ps of hold, and run top_route_06 ended there too. On the
global route's database the worst hold endpoints are the write-combining RAMs' inputs (fast corner):

.. code-block:: text

   u_noc0.u_ping_low.u_macro/addr_in[2] (fakeram7_64x256)  445.7  414.5  -31.2 (VIOLATED)
   u_noc0.u_ping_low.u_macro/addr_in[1] (fakeram7_64x256)  445.7  414.6  -31.2 (VIOLATED)
   u_noc0.u_ping_low.u_macro/addr_in[3] (fakeram7_64x256)  445.7  414.8  -30.9 (VIOLATED)
   u_noc0.u_ping_high.u_macro/ce_in (fakeram7_64x256)      452.3  427.2  -25.0 (VIOLATED)

The worst path starts at the ``noc0_wready`` input, whose minimum input delay is 0 from the mean fclk arrival
(317.7 ps at the fast corner), and reaches ``addr_in[2]`` through the input buffer and four gates (96.8 ps).
The RAM's clock arrives at 387.7 ps, behind two branch delay buffers and the RAM's own clock buffer, and the
RAM wants 50 ps of hold. The same pin has 124.5 ps of setup slack at the slow corner, so delay ahead of it
fits. Hold repair did not add it: the stage's own repair inserted 3 hold buffers and left the pin at -29.3
ps (RSZ-0064), and the session of item 2 inserted 26 buffers over 130 iterations with the worst slack still
at -31.2 ps.

The read-data registers (not adopted)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Result
   * - A placement blockage over the strip east of the RAM column, beside each NoC's R input pins
     - placement stopped: ``check_placement`` found 1,391 cells outside rows (DPL-0004, DPL-0033); the
       global placer fills rows under a blockage, as ``flow/rows.tcl`` says
   * - The strip's rows cut there instead
     - placed; ``rin_data`` moved into the gaps between the RAMs (median x 357.9 um for u_noc0, 367.4 for
       u_noc1, against 382.2 before). Ideal-clock setup to the ``data_n`` return registers: u_noc0 +51.5
       (was +43.9), u_noc1 -29.2 (was +45.3, now through a BUFx24 with 145 ps of slew at the register)
   * - The rows of the whole column, its pin channel and the strip cut there
     - placement stopped: the port buffers of the R inputs, 48 um from the nearest row, could not be
       legalized (DPL-0036)

None of the three went into the flow; the floorplan stays as in run top_route_06. The NoC return path is
still the open setup item, and the global route now repairs setup to a 30 ps margin (below).

RAM input hold mend
-------------------

``flow/macro_clock_top.tcl`` now gives each RAM input pin short of the hold margin (10 ps) a BUFx2 ahead of
it, one a round for up to six rounds, while the pin keeps 30 ps of setup slack; a cell that takes it below
comes out again. A first version placed the cell at the pin's driver, where it sped up the driver's long
wire: ``u_noc0.u_ping_low.u_macro/addr_in[1]`` went only from -34.8 to -31.2 ps. Placed at the pin (the
legalizer moves it out of the pin channel), each cell gave about 9 ps of hold for 21 ps of setup.

.. code-block:: text

   macro clock: after
   worst slack max 8.2
   worst slack min -34.8
   macro hold: 540 delay cells ahead of RAM inputs
   macro hold: after
   worst slack max 8.5
   worst slack min -6.8
   tns max 0.0

Most of the 540 cells sit ahead of write-data pins that were a few tenths of a ps under the margin. The
pins that stay short are those with both misses close: ``u_noc1.u_ping_high.u_macro/addr_in[0]`` to
``[5]`` read -7.2 to -8.2 ps of hold, and one cell would leave them 3.1 to 4.2 ps of setup, under the 30
ps kept, so the mend took it out again. Only a change of the RAM's clock arrival or of the logic ahead of the pin can serve
both.

Global route setup margin
-------------------------

The top's global route (``flow/settings/atu_top_route_global.tcl``) now repairs setup to a 30 ps margin over
the tree stage's 10: on run top_route_06 setup read -43.6 ps on the global route's estimate and -93.6 ps
on the detailed route's extraction. Not yet tried on a top.
