atu_port route 10: the partition on the 16-piece read queue
===========================================================

The read queue of ``atu_order`` grew from 8 to 16 pieces (commit 3d43f6b), so the partition was built again from
synthesis to views with the flow of commit cf3276d, which has not changed for the partition since: ``make
NUM_THREADS=8 port-place``, then ``make NUM_THREADS=8 port-views port-final-report``, in the main build folder,
on a machine of 15 cores, beside the top's trials of run top_place_15 at 7 threads. Every stage ran; none was
reused.

Stages
------

Flow figures at the slow corner (setup) and over both corners (hold), in ps, from each stage's log and the
flow's reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Synthesis
     -
     -
     - 38,683 cells, against 35,181 on run port_route_08
   * - Placement (ideal clocks)
     - +4.0 (fclk)
     - +12.6
     - 41,588 cells, 52.7% of the core
   * - Tree stage
     - +4.8
     - -6.6
     - 223 of 9,844 clock pins over 60 ps (placement estimates; sign-off judges the typical corner)
   * - Global route
     - -11.3 (TNS -102.7)
     - -0.6
     - no overflow; run port_route_08 read -30.0 ps (TNS -1,016.5) here
   * - Detailed route
     -
     -
     - 0 violations after the router's passes (10:34 to 11:44)
   * - Repair stage, extraction of the routed database
     - -14.2 before, +10.5 after its repairs
     - +7.4 before, +15.0 after
     - routed again, 0 violations (to 12:49)
   * - Touch-up stage
     - -2.1 before, +4.6 after
     - -2.0 before, +13.0 after
     - 80 hold buffers, 2 clock leaves split, 0 violations (to 13:55)
   * - VT swap stage
     - +2.4 before
     -
     - 22 paths under 10 ps, 78 of 88 swaps kept, 378 SLVT cells
   * - Setup ECO stage
     - +10.2
     - +13.0
     - no path under 10 ps, so no hold buffer taken out
   * - Final stage (``make port-final-report``)
     - +10.2 (fclk)
     - +13.0 (fast)
     - 50,175 cells, 57.4% of the core (planned 53%), SLVT 0.8%

The queue's 8 more entries (a read command and its write count each) took 3,502 more cells at synthesis and 4.1
points of utilization at the end (57.4% against 53.3% on run port_route_09), in the same strip. Global route and
the later stages read no worse than on run port_route_08, and the setup ECO stage found nothing to take out.

Sign-off
--------

``signoff run signoff/atu_port.toml -j 7 --record`` on the final database first failed one check: ``crossings``
(13 of 14 items) named the write command FIFO's ``write_bin[3]`` and ``read_bin[3]`` in the synchronizer entry,
where no crossing starts any more:

.. code-block:: text

   fail synchroniser/u_wbuf.write_gray[*]_reg: u_cmd_cdc.u_write_fifo.write_bin[3]_reg,
     u_cmd_cdc.u_write_fifo.read_bin[3]_reg: matches no crossing that an earlier entry has not taken

On the earlier RTL, synthesis kept one register for a Gray pointer's top bit and its binary pointer's, under
the binary name, and the entry listed those names; on this RTL the Gray pointers keep their own registers
(``write_gray[3]`` and ``read_gray[3]`` cross, under the entry's Gray names). The two names came out of the entry,
and the whole run again gave:

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
           note: 14424 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS atu_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +11.1 ps and hold +11.2 ps, IR drop 0.59% (VDD) and 0.57% (VSS), 63.4 mW, worst clock pin slew 55.7 ps at
the typical corner. ``record`` is not applicable because the run wrote its figures to ``runs/signoff.csv``. Every
other check passed in the first run as well.

Own checks on the final netlist (``make own-reset-atu_port own-scan-atu_port own-rate own-gate-bad``): the
four-state reset, the scan flush of the 4 chains and the rate switch (18 reads and 18 writes across Gen5 to Gen4
and back) pass, and both bad inputs fail as they must. Not run on this partition: the own tree, flat timing and
IR checks, which read the top's final database too.
