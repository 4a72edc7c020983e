atu_top route 02: the top on the frozen partition
=================================================

The top at the frozen RTL (commit e4e708a), with the eight partitions of run port_route_03 as hardened blocks.
Flow of commits 845090d and later (``NUM_THREADS=8``), ``make top-route-detail`` with the partition's stages
held (``-o port-eco -o port-final -o port-views -o port-final-report -o port-route-detail``). The top's
floorplan, placement, trees and routing used the partition's views written before its repair stage; the
repair stage changes no pin or outline, so the LEF is the same, and the top's final stage and sign-off take
the partition's GDS and views after it. Die 383.952 x 503.424 um, eight strips of 283.716 x 57.51 um. Run
top_route_01 was lost to a machine shutdown during detailed routing; this run replaces it.

Trials that decided the flow
----------------------------

Trials ran on a copy of the top placed on the partition's tree-stage views (folder ``build_tx``, not kept).

- The tree builder, given no net list, balanced the top's gated branches but left the eight partitions' fclk
  pins between 377 and 606 ps. The pins now hang on a spine of their own (``flow/cts.tcl``, BLOCK CLOCK
  SPINES), which brought them within 259 to 294 ps of the port in the trial.
- With the partitions' registers at the top's mean, 1,264 fclk endpoints missed setup, 1,055 of them on paths
  from the partitions' AXI outputs (423 ps after the partition's pin) through the top's handshake logic (up to
  640 ps) into the top's NoC registers and clock-gate enables; the paths into the partitions kept at least
  349 ps. The spine was given a lead of 150 ps for the partitions. In this run the spine's root, undelayed,
  already put the pins at 240 to 286 ps against a target of 173 ps, so the lead came out at about 60 ps.
- Hold: 10,935 endpoints missed before repair in the trial: 4,199 at the write-combining RAMs' inputs, 4,701
  between the top's own NoC registers (3,839 of them scan inputs), and the rest between the levels. The top's
  own fclk tree reached two neighbouring registers 220 ps apart (``u_noc1.noc_awpart_q[1]_reg`` at 509 ps,
  ``u_noc1.drain_line[3]_reg`` at 728 ps).

What the run found
------------------

- After the run, a trial on its placement (folder ``build_tx``) sought the cause of the top's own fclk spread.
  On the tree-stage database, the registers behind each of the 250 clock gates sat within about 10 ps of each
  other, but the gates' means spread over 101 ps, and the 1,132 free registers over another 102 ps; the
  builder's leaves reached 11 to 17 buffers deep, and some of its free leaves were 168 um tall. The tree
  stage now moves registers more than 30 um from their leaf's middle to the nearest leaf of the tree, and puts
  delay buffers ahead of each early branch (its clock gate, or a free leaf's buffer) until every branch's mean
  is within 10 ps of the latest (``flow/cts.tcl``, BRANCH BALANCING). In the trial that put the top's own
  fclk registers within 52 ps of each other (145 ps as built), with 1,118 buffers and 72 ps more insertion at
  the latest register (671 ps against 599 ps), and setup at the tree stage went from -176.9 to -147.5 ps
  (TNS -12,139.8 to -3,347.3 ps). This run was built before the change; the next pass of the top uses it.
  ``-balance_levels``, tried first, is obsolete in this OpenROAD (CTS-0132) and changed nothing.


- Setup repair at the tree stage had not finished its first iteration on 1,950 endpoints after 30 minutes,
  nor hold repair on 10,993 endpoints after 22 minutes. Both are off at the top for this pass
  (``flow/settings/atu_top_backend.tcl``).
- The sclk balancing put 21 buffers ahead of the top's cclk test mux (mean sclk arrival 298 ps behind it
  against 661 ps behind the fclk mux; 625 and 625 ps after).
- Clock pin slew: the partitions' sclk and cclk pins see up to 365 ps at the slow corner (global route), since
  the tree builder leaves those long nets with few buffers, and a write-combining RAM hung on a leaf 97 um
  away sees 265 ps. 226 clock pins are over 60 ps at the slow corner.

Figures
-------

Slow corner, 5% OCV, propagated clocks, the flow's estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - +0.7
     - 0.0
     - +12.0
   * - clock tree
     - -176.9
     - -10,834.1
     - -135.5
   * - global route
     - -212.5
     - -89,501.8
     - -162.8

- Cells: 35,679 at synthesis (with the eight partition instances); 45,824 after placement with scan flops and
  port buffers; 48,712 after the trees and global route. The whole design is 8 x 46,344 + 48,704 = 419,456
  cells.
- Global route without overflow.

- At the tree stage (placement estimates) the top's own fclk registers sit 469 to 608 ps after the port
  (mean 514 ps, 14,590 registers), and the partitions' pins 240 to 286 ps, which with the partition's own mean
  of 197.5 ps puts the partitions' registers at about 461 ps on average.

Detailed routing
----------------

The first attempt started at 06:05 with 30 to 34 GB of memory at eight threads and was in its third pass when
the session's stop ended it (its progress lines read 19,131 violations at 90% of the first pass and 5,922 at
20% of the third; the previous version of this record took the first of these for the pass's end). The next
session ran it again from the global-route database (``build/atu_top/route_global``), unchanged, with the
partition's repair stage and other runs beside it for part of the time. The router's own lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31781.     (pass 0)
   [INFO DRT-0199]   Number of violations = 5922.      (pass 1)
   [INFO DRT-0199]   Number of violations = 4705.      (pass 2)
   [INFO DRT-0199]   Number of violations = 197.       (pass 3)
   [INFO DRT-0199]   Number of violations = 25.        (pass 4)
   [INFO DRT-0199]   Number of violations = 8.         (passes 5 to 7, guide and stubborn tiles)
   [INFO DRT-0199]   Number of violations = 1.         (passes 8 to 16)
   [INFO DRT-0199]   Number of violations = 0.         (pass 17)
   [INFO DRT-0267] cpu time = 28:01:24, elapsed time = 04:01:16, memory = 29313.84 (MB), peak = 33257.14 (MB)

The route ends clean after 18 passes and four hours; the last violation took ten passes of about ten minutes
each.

Final stage and sign-off
------------------------

The final stage (fill, extraction, SDF, GDS with the partition's GDS merged in) and the views followed at
commit 8c736d7 and later; the flow's report on the extracted layout (``build/atu_top/report_final``):

.. code-block:: text

   group              wns_ps       tns_ps  failing
   fclk               -208.7    -108674.3     2320
   block_outputs      -170.6      -6887.4      273
   setup_slow         -208.7
   hold_slow          -128.5
   setup_fast           74.5
   hold_fast          -150.9
   cells 48712  flops 14682  macros_um2 142980.9  cells_um2 9325.6  core_um2 191317.6  utilization_pct 79.8

``signoff run`` then ran in three parts side by side (all checks but the decks; the function checks; DRC and
LVS). What it judged:

- Pass: lock, design, size, structure (once the eight unread B-ID bits, always zero, were listed), bench,
  coverage (99.0% lines, 98.3% branches), mutants (26 of 30, 19 of 20), gatesim, equiv, rtl, crossings (with the
  entries below), placement, grid, antenna, parasitics, corners, power and LVS. Their pending rows, written
  before the run, are removed.
- macros: the top was made with the partition's LEF from before its repair stage, whose obstructions end
  36 nm lower than in the LEF written after it.
- electrical: 52 pins over 320 ps of slew at the slow corner (worst 401.6 ps).
- slack, after the constraint fix below: setup -208.7 ps on 2,391 endpoints at the slow corner, from
  ``u_noc1.rvalid_q[3]_reg`` to a clock-gate enable of the R return; hold -388.7 ps and output setup
  -229.2 ps on the link ports, which sign-off times from the top's pin.
- Not judged, since the run was stopped before they ended: clocks, routing, IR, DRC, sdc, constrained, exceptions, levels, goals,
  faults and record. They stay in ``signoff/pending`` as not judged.

Two faults of our configuration showed. The partitions' timing views relate every pin to sclk as well as to
its functional clock, for shift, and case analysis does not reach inside a view. In gen5 and gen4, sign-off
therefore timed fclk paths into the partitions' pins against sclk (setup -842.1 ps,
``u_noc0.wready_q[3]_reg`` to ``u_port3/axi_wready``, group sclk), and the crossing check read 16,936 fclk
and cclk paths between the partitions and the top as crossings into or out of sclk. The functional modes' SDCs
now disable the views' sclk arcs (``set_disable_timing -from sclk`` on the partition instances, skipped in flat
timing, where case analysis reaches the partitions' netlists), and the crossing list takes the partitions'
resets, rate selects and functional pins as scheme ``other``, with the partition's own crossings check as the
reason. The slack figures above come from a second run of sdc, constrained, exceptions and slack with that
fix (folder ``build/signoff/atu_top.slack``); that run read the SDC line before its guard for flat timing was
added, which changes nothing in sign-off's view.

Our own checks on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 0.6% of 419,464 cells (partition 0.6%, top 0.5%)
   * - Channels
     - widest 10.80 um (partition) and 10.42 um (top), against 12 um
   * - Flat timing, gen5 and gen4 (the same figures)
     - setup -208.7 ps (SS), +124.4 ps (FF); hold -128.5 ps (SS, 4,305 endpoints), -150.9 ps (FF, 6,299)
   * - Flat timing, shift
     - setup +331.7 ps (SS), +406.6 ps (FF); hold -71.4 ps (SS, 281), -100.6 ps (FF, 1,065)
   * - lclk trees (every copy)
     - skew after the mux 172.7 ps, insertion 518.0 ps (limits 80 and 350)
   * - fclk through the hierarchy
     - skew 174.7 ps over 23,926 registers, insertion 612.8 ps (limits 100 and 600); the top's own registers
       475 to 613 ps, the partitions' 438 to 529 ps
   * - Port registers
     - up to 101.4 ps from their clock's mean (limit 30)
   * - Four-state reset, top
     - passes: no control output unknown after any reset (Icarus, 330 s, on the top's and the partition's
       final netlists); a first attempt had been killed while compiling, beside the other runs of that time
   * - Scan flush, top
     - 36 chains traced: the partitions' 32 (2,223 or 2,224 flops each, through the top's scan ports) and the
       top's own four (3,670 or 3,671 flops). 34 chains flush. Chains 33 and 34, two of the top's own, give the
       marker one shift early (3,670 shifts for 3,671 flops, 3,669 for 3,670), so in each one stage passes its
       bit on in the same cycle; the simulation has no cell delays and did not locate the stage. Shift hold at
       the top is not repaired in this pass (flat timing: -71.4 ps at the slow corner). Icarus, 25 minutes

The equivalence checks prove 2,501 of 2,501 outputs and 14,682 of 14,682 registers of the top against its
synthesized netlist and its RTL. The top's partitions were those of run port_route_03 after its first repair
stage. The partition's repair stage was tried again on that run's routed database: keeping the routed wires
met 566,718 violations at half of the router's first pass, and the version that routes every net again on the
kept guides (commit 3733110) was stopped twice for memory, the second time in its router's second pass (8,407
violations after the first), when the partition's next pass (run port_route_04) needed the memory.

DRC, run later
--------------

``signoff run --only drc`` on this run's GDS (commit 174aca6's configuration, two cores, 2 h 21 min): 0 judged
violations in the 398 of the die's 1,989 windows that the deck drew; 246,973 markers lie in the 18 rules that
stock blocks break too and are not judged (most: V7.M8.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2). The
write-combining RAMs have no layout and stand as their LEF pins. The GDS holds every wire, via, pin and cell
of the database.
