top_ir_01: static IR drop of the top with the partitions' current spread
=========================================================================

What was run
------------

The own check ``scripts/ir_hier.tcl`` (``make own-ir``) on run top_route_02's routed top (its partitions are
run port_route_03's after the first repair stage), with the top's and the partition's sign-off power per
instance (``power/instances.tsv`` of those runs) and the partition's own sign-off drop (0.59%). Each
partition copy's 63.11 mW enters its M6 supply pins at 458 crossings with its M5 pins, in the share that its
own cells draw nearest each crossing; a macro's power is spread over the points where the macro grid's M5
straps over it meet the M6 pins. The top's cells draw 99.08 mW. Bumps as in the project's power sources.
Solver: OpenROAD's ``analyze_power_grid``, two threads, about 10 minutes a run. Sign-off's own ir check on
the same layout reads 7.76% on VDD and 7.40% on VSS, with each copy's power at one node joined to the middle
of every supply pin of the copy.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant (model only, on the same layout)
     - VDD at the top's cells (mV)
     - VDD at the partitions' pins (mV)
     - VSS at the top's cells (mV)
     - VSS at the partitions' pins (mV)
   * - as built
     - 24.9
     - 13.9
     - 23.9
     - 28.8
   * - A: M8 and M9 without resistance
     - 22.8
     - 8.5
     - 19.4
     - 6.6
   * - E: M7, M8, M9 and the cuts V6 to V8 without resistance
     - 22.5
     - 4.4
     - 19.0
     - 4.5
   * - F: edge bumps, eight points a strap under each pad, M8 and M9 at 0.53 of their resistance
     - 23.6
     - 10.6
     - 21.1
     - 10.6

The limit is 14 mV (2.0% of 0.7 V, the top's share of the 3% per rail) for the top's grid, and 3% with the
partition's own drop added. As built, the own check reads 3.56% (VDD) and 4.12% (VSS) for the top's grid,
4.15% and 4.71% with the partition's 0.59%: it misses too, so the miss is the design's, not only sign-off's
model.

Causes read from the node voltages
----------------------------------

- The top's cells: every worst cell sits in the last rows below a write-combining RAM (for example
  ``clkbuf_3_2_0_u_noc0.g_retry.gated_clk`` at x = 358 um, y = 383.7 um, 24.9 mV). The memory grid's halo
  cuts the core's M5 straps 0.8 um below each macro (they end at y = 383.15 um under the macro at
  y = 383.95 um), so those rows' rails reach a strap only at the logic column's west edge, 15 um away along
  M1 and M2. Without these rows, the worst top cell in variant F reads below the partitions' pins.
- The south edge: the ground bumps' first row is at y = 44 to 56 um, so the south strip's macros, at its
  south edge, are 40 um from the nearest ground bump (28.8 mV); the supply's first row is at y = 19 to 31 um.
- The mesh: with M8 and M9 ideal, the worst pin drops fall from 13.9 and 28.8 mV to 8.5 and 6.6 mV, so the
  mesh carries about half. With M7 and the cuts ideal too, 4.4 mV stays in the partitions' M6 pins.

Changes made for the next pass of the top
-----------------------------------------

- Floorplan: the rows 1.08 um below each RAM stay empty (``macro_halo_south``).
- Bumps: a rail whose outer row or column of bumps lies more than 37.5 um from a die edge gets one more
  along that edge (ground: south, north and west); each bump feeds eight points along each strap under its
  16 um pad, against four.
- Mesh: each rail has a 1.4 um strap every 5 um on M8 and on M9 (2.8 um of metal in 10 um, against 1.6 um);
  the rules allow 2 um at most for one strap and ask 1 um of space beside one of 1 um or more.

Variant F models the last two only roughly (the mesh by a lower resistance, not by its real vias), on the
old layout; none of this is measured on a routed top yet. The first placement with these changes made 80
supply and 88 ground bumps with 1,920 and 2,728 feed points.

The bad input
-------------

``LUMP=1`` puts each copy's whole current on the one crossing nearest its middle. On the same layout the
check misses as it must: 56.96% (VDD) and 56.55% (VSS) on the top's grid, 398.7 mV at the partitions' pins.
The figures in the tables above are from the committed script (commit 174aca6) on the same inputs: 3.56% and
4.12%, 13.9 and 28.8 mV at the partitions' pins.
