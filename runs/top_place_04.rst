top_place_04: trials of the top's tree stage on run port_route_04's views
=========================================================================

What was run
------------

The top from floorplan to placement at commit 174aca6 (the grid, bump and floorplan changes of
runs/top_ir_01.rst) on run port_route_04's views, four threads, then the tree stage (``flow/cts.tcl``) in
three trials, each from that placement in a build folder of its own and with a flow copy that differs from the
commit only as the table says. Hold repair was off in the trials (``repair_hold 0``), so that each took
about 20 minutes; setup repair was on. Run top_route_03's tree stage (commit 0e511d3, same views, the
previous floorplan, hold repair on) is the reference. Figures are the flow's, at the slow corner with
placement estimates, both corners loaded.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Branch balancing (fclk)
     - Setup before / after repair (ps)
     - Hold, worst (ps)
     - Clock pin slew, worst (ps)
   * - top_route_03
     - none (target: latest branch)
     - means 582.6 to 599.7, 753 delay buffers
     - -80.0 / +5.3
     - -72.1 after 5,294 hold buffers (80 min); -116.4 before
     - 403.6 (130 pins over 60)
   * - 1
     - clock gates with more than 64 registers cloned (170 clones)
     - 583.9 to 601.7, 1,888 buffers
     - -159.3 / -31.1, at a clone's enable
     - -111.7
     - 410.0 (142)
   * - 2
     - target: the registers' median branch
     - 472.2 to 590.8 after 8 rounds, 383 buffers, 430 branches moved up
     - -73.3 / +9.9
     - -106.5
     - 403.6 (152)
   * - 3
     - a spine for the partitions' sclk pins as for fclk (views with the partition's sclk latency)
     - 578.9 to 597.5, 1,463 buffers
     - -86.4 / +8.7
     - -94.4
     - 257.8 (152)

What they show
--------------

- Trial 1: the latest branch before balancing stays at 594 ps with the large clock gates cloned, so it is not
  their subtrees; the latest are the AW output and skid gates of ``u_noc1`` behind the tree builder's own
  delay buffers (read from run top_route_03's tree stage: no balancing buffer ahead of them). Cloning
  lengthens the enables. Not taken.
- Trial 2: moving late gates up one level at a time does not converge; the branch means stay 118 ps apart
  against 18 ps with the latest branch as target. Not taken.
- Trial 3: the partitions' sclk registers (pin plus 407 ps inside) already sit at the top's mean sclk
  arrival, so the spine adds no delay; fed from a spine of their own, the partitions' sclk pins no longer
  carry the worst clock slew (403.6 to 257.8 ps). Not yet taken: the worst pin is still over 60 ps.
- Hold at the top: read on run top_route_03's tree stage, the worst misses are the NoC read data inputs
  (input hold counted from the mean fclk arrival at the slow corner, 571.0 ps early, against 687.8 ps late at
  the capturing register) and the partitions' AXI outputs into the top's registers (in shift too). The
  registers' own arrivals are close (fclk, slow corner, midway between early and late: 586 to 655 ps, 1% to
  99% within 601 to 632 ps); the misses come from the 5% early and late derates on 600 to 1,300 ps of clock
  path that the two ends do not share. Next: a negative output hold budget on the partition's AXI outputs, so
  that the partition pads them once for all eight copies, and the HB delay cells (barred with the platform's
  ``*xp*`` cells) freed for hold repair.
