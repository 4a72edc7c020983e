top_place_14: the top on the current RTL to global route, on the partition's final views
========================================================================================

What was run
------------

In the main build folder, on the RTL of commit c8abc0c and the views of run port_route_09 (the partition that
passes sign-off), on a machine of 15 cores:

- ``make NUM_THREADS=8 top-cts``: the top's floorplan, grid, scan, placement (with its scan order session) and
  tree stage (with its RAM clock session, ``flow/macro_clock_top.tcl``). The grid's bump feed points equal
  the committed ``signoff/atu_top.power.toml``.
- ``make NUM_THREADS=8 top-route-global`` with the stage's setup margin at 30 ps (the flow of commit bbd2cb6),
  and beside it the same stage at 7 threads in a folder of its own on a copy of the tree-stage database, with
  the margin at 10 ps (a trial).
- ``make NUM_THREADS=8 -o port-views -o port-final top-route-global`` again with the margin at 10 ps, the
  flow of the commit that adds this record (``-o`` kept make from rebuilding the partition's later stages,
  which ran beside it after a change that leaves their results byte for byte as they were; the views came
  out identical, so the top's stage keys stand). It ended as the trial did: -28.9 ps (TNS -205.3 ps) and
  hold -28.4 ps.

Then ``make NUM_THREADS=8 -o port-views -o port-final top-report``, the placement's report and picture
(``runs/atu_top_place_14.png``): with ideal clocks fclk reads +0.1 ps, and the group into the partitions -23.5
ps on 8 endpoints, each a port's ``tx_ready`` input timed from that port's lclk5 into its lclk4 registers
(input delay 818.7 ps against the lclk4 view's 109.4 ps clock tree), a pair of clocks that one layout runs
in different modes; trial top_place_13, on the route-stage views, read +48.6 ps there. It was not followed
further.

Before these, trial top_place_13's placement (on views from run port_route_08's detailed-route database) was
taken through the tree stage in a folder of its own, and a copy of that placement with its clock gates split
by location (at most 20 registers a gate) through the tree builder, in a third folder: see "Clock gates split
by location".

Figures are the flow's, in ps, setup at the slow corner and hold over both corners, on placement estimates up
to the tree stage and on global-route estimates after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (TNS)
     - Hold
     - Notes
   * - Placement
     -
     -
     - 87,738 cells; scan order: 25,910 hops between clock gates before, 332 after
   * - Tree stage, before repair
     - -201.2 (494 endpoints), ``u_noc0.u_pong_high.u_macro/addr_in[3]``
     - -94.1
     - fclk branch means 633.8 to 651.2 after balancing (2,147 delay buffers)
   * - Tree stage, after repair
     - -78.8 (12 endpoints)
     - -19.4
     - 783 of 1,509 hold cells made quicker; 22 clock pins over 60 ps of slew (worst 267.8 ps)
   * - Second session: RAM clock feeds and RAM input hold
     - -68.5 (-506.4)
     - -11.6
     - 1 RAM clock pin moved to a leaf's depth; 19 delay cells ahead of RAM inputs
   * - Global route, before repair
     - -43.2
     - -44.8
     - no overflow
   * - Global route, after repair to a 30 ps margin and the incremental route
     - -39.7 (-220.4)
     - -28.5
     - 550 endpoints under the margin; 34 buffers; 6 clock pins over 60 ps (the partitions' ``cclk`` pins,
       up to 141.1 ps, and two NoC registers)
   * - Global route, after repair to a 10 ps margin (trial at 7 threads, then the main build at 8)
     - -28.9 (-205.3)
     - -28.4
     - 143 endpoints under the margin; 19 buffers; the same 6 clock pins over 60 ps

In both global-route runs the setup repair's own last line equals the figure after the incremental route
(-39.644 and -28.931 ps), so the gap between them lies in the repair, not in legalization or the route. The
wider margin works on four times the endpoints and ends 10.8 ps worse on the worst one; run top_place_12 and
trial top_place_10 had shown the same (-35.9 against -1.1 ps). The stage's margin is now 10 ps
(``flow/settings/atu_top_route_global.tcl``).

Where the top misses
--------------------

All 17 setup misses at the tree stage start at a NoC handshake input (``noc0_wready``, ``noc0_rvalid``,
``noc1_rvalid``) and end at a clock gate's enable (``u_noc*.g_rin``, ``u_noc0.g_wout``, ``u_noc0.g_line_strb``),
at a write-combining RAM's address or enable (``u_noc0.u_pong_high``, ``u_ping_*``) or at ``u_noc1.rready_q``.
The interface gives these inputs half of the fclk period, counted from the mean clock arrival of the top's
registers (about 700 ps at the slow corner after balancing; the reference register's late arrival is 738.9
ps). Two things take the rest:

- A clock gate's clock pin stands its subtree's depth ahead of its registers: ``u_noc1.g_rin.u_gate.u_icg``,
  which gates the NoC R input registers (512 data bits and more), is clocked at 481.7 ps, 257 ps ahead of the
  reference, so its enable, which ``noc1_rvalid`` drives in the same cycle, has about 115 ps for the input
  buffer, an AND2 and 66 um of wire from the pin (x = 436.9 um) to the gate (x = 370.9 um), and misses by
  68.5 ps.
- The RAMs' clock pins hang at a leaf's depth, about 85 ps ahead of the mean, and the drain's address logic
  from ``noc0_wready`` runs through an OA21, a buffer chain and a mux to pins 16 fF away.

After global route the worst is the same family: ``u_noc0.g_wout.u_gate.u_icg/ENA`` with a 30 ps margin,
``u_noc1.g_rin.u_gate.u_icg/ENA`` with 10 ps.

Clock gates split by location
-----------------------------

A top-only session after the scan order gave each clock gate with more than 20 registers copies of itself,
one for each group of at most 20 registers found by halving their box (296 gates, 168 split into 2,032 more),
so that each register sits one gate and at most one buffer level below its clock. On trial top_place_13's
placement the tree stage's shared branch balancing then stopped on a division by zero (a leaf whose every
sink lay beyond the reach from its middle and moved away), which a guard in ``flow/cts.tcl`` would mend; with
that guard in a copy of the flow, balancing needed 13,826 delay buffers (2,147 without the split) and the tree
stage's setup read -364.1 ps before repair (1,321 endpoints) and -163.2 ps after it, at the original
``u_noc1.g_rin`` gate, against -201.2 and -78.8 ps unsplit. The split is worse here, and the reason (the
enable's fanout to the copies, or the tree builder's separate tree for the gates' clock pins) was not read.
The session and the guard are not part of the flow.

Next
----

- Read the split's enable and gate clock arrivals before trying it again, or give the gates of the NoC's
  handshake inputs useful skew (their registers later than the mean), or place those gates beside the NoC
  pins; clock the RAMs at a register's depth where their input hold allows.
- Hold after global route is -28.5 ps (``u_noc0.g_intake[1].addr[6]_reg``, repair_timing leaves it).
- The detailed route and every later stage, the top's sign-off, flat timing and the other own checks have not
  run on this database.
