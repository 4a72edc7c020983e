top_place_05: the top's new grid and tree stage on run port_route_05's views
============================================================================

What was run
------------

The top from synthesis to the tree stage, ``make BUILD=<folder> NUM_THREADS=6 top-cts`` with the partition's
stages held (``-o port-views -o port-final -o port-eco -o port-route-detail -o port-final-report -o
port-touchup``), in build folders of its own, on the views and final database of run port_route_05 (the same
LEF as run port_route_06, whose touch-up stage changes no pin or outline). The top's floorplan, grid, bumps
and placement are those of commit 174aca6 (runs/top_ir_01.rst). The tree stage ran three times:

1. Run 1, commit 2ccceab's flow with two settings of the top that this record adds: the partitions' sclk
   pins on a spine of their own (trial 3 of run top_place_04), and the kit's HB delay cells freed for the
   top's repairs.
2. Trial A: as run 1, and each RAM clock pin more than 20 um from its leaf's driver on a buffer of its own
   at the pin, fed from the net ahead of that driver once the branches are balanced (``macro_clock_reach``,
   ``flow/cts.tcl``, MACRO CLOCK BUFFERS).
3. Trial B: as trial A with the HB cells barred, as everywhere else, in a copy of the flow.

An earlier form of trial A and B, whose RAM buffers were fed from ahead of the balancing delay, was stopped
at its setup repair: the RAMs were then clocked early and setup into them missed by 130.8 ps before repair
and 43.1 ps after.

Figures are the flow's, at the slow corner with placement estimates, both corners loaded.

The grid at placement
---------------------

The own IR check (``scripts/ir_hier.tcl``) ran on run 1's placement in a copy that gives the 9,053 top
instances which run top_route_02's sign-off power does not name the mean power of the others (92.1 mW for the
top's cells in all); the partition's power and its own drop (0.59%) are run port_route_05's. Not a sign-off
figure: the top is not routed, and its own cells' power is that of an earlier netlist.

.. code-block:: text

   PASS IR VDD top grid: 1.41% (worst 4.7 mV at the top's cells, 9.9 mV at the partitions' pins; limit 2.0%, the top's share)
   PASS IR VDD top grid and partition: 2.01% = 1.41% + 0.59% (the partition's own sign-off run; limit 3.0%)
   PASS IR VSS top grid: 1.30% (worst 4.3 mV at the top's cells, 9.1 mV at the partitions' pins; limit 2.0%, the top's share)
   PASS IR VSS top grid and partition: 1.90% = 1.30% + 0.59% (the partition's own sign-off run; limit 3.0%)

On run top_route_02's grid the same check read 3.56% (VDD) and 4.12% (VSS) for the top's grid.

Tree stage, run 1
-----------------

- Branch balancing (fclk): 308 branches, means 459.6 to 631.3 ps as built, 621.5 to 639.2 ps after four
  rounds and 1,521 delay buffers. The partitions' fclk spine put their pins at 346.6 to 392.6 ps (target
  359.0 ps), and their sclk spine at 232.4 to 278.0 ps (target 245.3 ps), with no delay added.
- Setup repair: from -116.1 ps (1,454 endpoints) to +10.0 ps.
- Hold repair: 12,409 endpoints from -131.8 ps (TNS -260,139 ps), worst at the write-combining RAMs'
  inputs; 229 hold buffers and 243 resized cells, about 95 minutes, to -92.2 ps (TNS -3,031 ps) at a RAM's
  ``ce_in``. After legalization setup read -101.2 ps (TNS -7,840 ps) and hold -91.8 ps.
- The setup misses after hold repair are the NoC read data inputs (``noc0_rdata`` into ``u_noc0.rin_data``,
  -69.5 ps at worst): hold repair put two HB4xp67 cells on such an input, 151.6 and 165.8 ps at the slow
  corner, where they pad a hold miss at the fast corner.
- The RAMs' clock pins hung on the nearest register leaf, 30.6 to 103.5 um from its driver: up to 313.9 ps of
  slew at the pin and 137.2 ps of wire delay (``u_noc0.u_ping_high.u_macro``), so the RAMs were clocked late
  and their inputs missed hold. 178 clock pins were over 60 ps at the slow corner.

Tree stage, trials A and B
--------------------------

The eight RAMs got buffers of their own (59.9 to 103.5 um from their leaves' drivers). Setup before repair
read -116.1 ps (A) and -116.6 ps (B), no longer at the RAMs, and +10.0 and +10.3 ps after repair. Hold before
repair: -110.7 ps (TNS -201,024 ps, 12,405 endpoints) in A and -110.5 ps (TNS -203,522 ps) in B, worst at a
scan input of the top's NoC logic (``u_noc1.next_valid[0]_reg/SI``).

After repair (both about 80 minutes of hold repair):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Clock pin slew, worst (pins over 60 ps)
   * - run 1 (HB cells, RAMs on leaves)
     - 229, 243 cells resized
     - -101.2 / -7,840.3
     - -91.8 / -3,031.3 (repair's own figure)
     - 313.9 ps (178)
   * - trial A (HB cells, RAM buffers)
     - 265, 108 cells resized
     - -76.3 / -3,817.5
     - -53.4 / -1,671.4 (repair's own figure)
     - 252.0 ps (36)
   * - trial B (no HB cells, RAM buffers)
     - 156
     - -1.0 / -1.0
     - -74.5 / -50,306.9 (repair's own figure)
     - 252.0 ps (36)

What they show
--------------

- The RAM clock buffers take the worst clock pin slew from 313.9 to 252.0 ps and the pins over 60 ps from 178
  to 36, and the RAMs' inputs are no longer the worst hold endpoints. Taken (``flow/cts.tcl``, setting
  ``macro_clock_reach`` of the top).
- The HB cells leave 30 times less hold TNS than the smallest buffer, but cost setup where they pad an input
  path: in run 1 one HB4xp67 took 68.9 ps at the slow corner and 34.6 ps at the fast one, where it mends the
  miss, so the padding costs setup twice over. Kept in the top's settings, with setup after hold repair open; the next step is to keep
  them off the NoC input paths, or to repair setup again after hold.
- Neither tree stage closes: the top's hold misses stand where the two ends of a path share little of their
  clock path (runs/top_place_04.rst). None of these databases was routed.

Hold cell trim on trial A's tree-stage database
-----------------------------------------------

The tree stage of commit 9244484 adds a hold cell trim after hold repair (``flow/cts.tcl``, section HOLD CELL
TRIM): each hold cell on a path with less than ``hold_trim_setup_slack`` (60 ps) of setup slack takes the
quickest cell of ``hold_trim_cells`` in its own VT that keeps its hold slack at the margin, and hold repair
then runs once more. It ran on trial A's saved tree-stage database, loaded again with placement estimates and
both corners, in a session of its own (8 threads). It was not routed, and that database was lost with its
machine afterwards.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - hold cells tried
     - 2,031 of 12,779 (those under 60 ps of setup slack; selected in 21 s)
   * - trim
     - 152 s; 1,154 cells made quicker
   * - setup WNS before and after
     - -69.7 ps, then +1.6 ps (TNS 0)
   * - hold WNS before and after
     - -60.1 ps, then -60.1 ps, at RAM address and chip-enable inputs (the RAM model's hold is 50 ps)
   * - one NoC input (``rin_data[113]``), hold slack at the fast corner
     - 89.8 ps, then 33.0 ps

The trim mends the setup that the HB cells cost on the NoC input paths (see What they show), and leaves the
hold misses at the RAM inputs, which hold repair does not mend on these estimates. A first form that tried every
hold cell had not ended after an hour, hence the setup-slack filter.
