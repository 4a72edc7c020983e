RTL freeze
==========

The RTL is frozen at commit e4e708a. Every file in ``rtl/`` and ``macros/`` is as it stands there, and a later
change needs a reason from a report, a review or a failing test, named in its commit and in the review table.

The last changes before the freeze came from the first pass through layout (run port_route_01) and its
four-state reset simulation: the register clear at power-up, WLAST while no beat is valid, and the AR
handshake registered before the read count (review cases X10 to X12).

Partition area
--------------

Measured on run port_route_02, the partition at the frozen RTL, with the flow of commit 46b198c and
``NUM_THREADS=8`` (``make port-final-report``). The run was stopped after its global-route stage, before
detailed routing, when the top's first pass needed the cores. In this flow detailed routing adds no cell, so
the figures of the global-route stage are those of the routed partition but the filler.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Taps (um2)
     - Macros (um2)
   * - synthesis
     - 34,959
     - 5,182.0
     -
     - 1,591.7
   * - placement, scan flops and port buffers in
     - 37,537
     - 6,148.9
     - 43.1
     - 1,591.7
   * - clock tree, hold repair and global route
     - 43,625
     - 6,719.9
     - 43.1
     - 1,591.7

Cells, taps and macros come to 8,354.7 um2. At 53% that needs a core of 15,764 um2, which in the plan's 5:1
shape is 280.8 x 56.2 um. On the row height (0.27 um) and the site width (0.054 um) the core is set to
281.556 x 56.43 um (15,888 um2, 209 rows), which holds the measured area at 52.6%. With the core margins the
partition's die is 283.716 x 57.51 um (16,316.5 um2).

The top's die that follows from it, from the top's floorplan stage with this partition's abstract, is
383.952 x 503.424 um (193,290 um2): eight strips of 57.51 um with 5.4 um channels, the logic column and the
column of write-combining macros.

Coverage at the freeze
----------------------

``make test`` (which CI runs from here on) at commit 46b198c, whose RTL is the frozen one:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all and control
   * - ``atu_port`` (through ``u_port0`` of the top's bench)
     - 99.3% (809 of 815)
     - 99.4% (360 of 362)
     - 30 of 30, 18 of 20
   * - ``atu_top``
     - 99.0% (1,347 of 1,361)
     - 98.3% (510 of 519)
     - 26 of 30, 19 of 20

In the partition the lines left are in the crossing reset handshake (the other side's reset seen again, or the
crossing ends not yet empty, when the follower would leave its hold). In the top they are in the NoC port's B
queue, a half-line close and the zero-data register of the read return. The README lists the mutants that
survive and why.

Changes after the freeze
------------------------

Each change after the freeze, with its reason. Review findings are in the design review table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Commit
     - Files
     - Change and reason
   * - 394b65c
     - ``rtl/atu_noc.sv``
     - Each R register's free flag is a register, so the partitions' ``rready`` reaches only flops (review
       X14, raised by run top_route_02). At that commit the top's bench passed all 11 runs, coverage was
       98.97% of lines (1,348 of 1,362) and 98.27% of branches (510 of 519), and mutants 26 of 30 and 19 of 20,
       with the same survivors as before.
   * - 5e8823d
     - ``rtl/atu_order.sv``
     - A release flag per read queue entry, so a waiting read leaves however many later writes complete
       (review X18, bench run test=ordering).
   * - 5e8823d
     - ``rtl/atu_regs.sv``, ``rtl/atu_port.sv``
     - CPL_ID reaches the link clock by a toggle handshake, so a completion carries the old or the new completer
       ID (review X22, sign-off ``crossings``).
   * - 5e8823d
     - ``rtl/atu_cpl.sv``
     - A later piece of a request sends its header as its first line arrives, so a late second piece leaves no
       idle cycle (review X21, bench run test=read512).
   * - 43f2711
     - ``rtl/atu_noc.sv``
     - A spare staging register per partition, and the swap no longer waits for a push, so the W data of an
       accepted AW never waits for ``awready`` (review X19, bench run test=traffic).
   * - db29eb2, c8abc0c
     - ``rtl/atu_noc.sv``
     - Six hold lines per partition in the read return, in place of the three-quarter hold register and the
       shared quarter-0 register (review X20, architecture change, bench runs test=workload and
       test=round_trip).
   * - 3d43f6b
     - ``rtl/atu_order.sv``
     - A read queue of 16 pieces in place of 8, so that reads waiting at the fence for a write round trip of up
       to about 200 fclk cycles keep the stream moving (review X23, bench run test=round_trip). The partition's
       synthesis grew from 35,181 to 38,683 cells.
