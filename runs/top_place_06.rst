top_place_06: the top's tree stage on run port_route_07's views
================================================================

What was run
------------

The top from synthesis towards global route, ``make BUILD=<folder> NUM_THREADS=8 top-route-global`` with the
partition's stages held (``-o port-views -o port-final -o port-touchup -o port-eco -o port-route-detail -o
port-final-report``), in a build folder of its own holding a copy of run port_route_07's partition as its
views stood before the VT swap stage (the stage changes no pin, outline or clock path; its swaps move the
partition's timing views by a few ps on the AXI input paths). Flow of commit 43b16d9 (the wider strip and
the branch balancing that takes back a round), with the hold cell trim of commit 9244484. The tree stage
took about 100 minutes, most of it the first hold repair; global route was running when this record was
written, and nothing was routed in detail.

Figures are the flow's, at the slow corner with placement estimates, both corners loaded.

Floorplan
---------

With the wider strip the top's die is 387.216 x 503.424 um (core 192,941 um2), against 383.952 x 503.424 um
before.

Tree stage
----------

- Branch balancing (fclk, 310 branches, target the latest mean, 630.0 ps): 449.9 to 630.0 ps as built,
  556.5 to 674.4 ps after round 1, 591.2 to 674.4 ps after round 2, 608.6 to 677.6 ps after round 3 (1,382
  delay buffers); round 4 left them 74.9 ps apart against 69.0 and was taken back. Run top_place_05's run 1,
  whose balancing had no take-back, ended at 621.5 to 639.2 ps after four rounds. At the top, with the
  latest mean as the target, no branch moves up, and the rounds narrow the spread again after a wider one:
  the take-back that mends the partition's link clock costs the top 51 ps of branch spread. Taking back only
  rounds that moved a branch up is the fix; it changes ``flow/cts.tcl`` and so sends the partition back to
  its tree stage, and is not made here.
- The partitions' fclk spine put their pins at 349.4 to 395.5 ps (target 366.0 ps).
- Setup repair: 1,485 endpoints from -94.8 ps to +10.1 ps (263 cells resized, 29 buffers).
- Hold repair: 13,127 endpoints from -128.6 ps (TNS -206,667 ps) to -90.3 ps (TNS -3,634 ps), 104 hold
  buffers and 48 cells resized, worst at a scan input of the top's NoC logic (``u_noc1.drain_line[4]_reg/SI``);
  "Unable to repair all hold checks within margin".
- Hold cell trim: 939 of the 1,977 hold cells on paths under 60 ps of setup slack made quicker; then setup
  +0.3 ps and hold -90.3 ps. The second hold repair (631 endpoints) added 2 hold buffers and stopped at
  -64.3 ps (TNS -1,483 ps) at another scan input (``u_noc1.grant_select[4]_reg/SI``), again "Unable to
  repair all hold checks within margin".
- After legalization: setup -23.8 ps (TNS -238.9 ps), hold -64.6 ps; clock pin slew worst 280.9 ps, 57 of
  14,738 clock pins over 60 ps.

Against run top_place_05's trial A (setup +1.6 ps after the trim, hold -60.1 ps at the RAMs' address and
chip-enable inputs), the worst hold endpoints are now the scan inputs of the top's NoC logic, which hold
repair leaves short, and setup after legalization is 25 ps worse. The paths were not read further in this
session.
