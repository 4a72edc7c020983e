top_place_15: the NoC inputs' clock gates and RAM clocks, trial to global route
===============================================================================

What was run
------------

Trials in a folder of their own, on a clone of commit cf3276d (the RTL of commit c8abc0c) and the final views of
run port_route_09, at ``NUM_THREADS=7`` beside the partition's run port_route_10 at 8. They start from the
synthesis and views of run top_place_14 and end at global route. Each changes only the top's own files:

- T1: the flow SDC gives the NoC's handshake, ID and response inputs 200 ps more input delay until the tree is
  built (``constraints/atu_top_flow.sdc``), floorplan to tree stage. Its tree stage's second session ran the
  RAM clock skew section below, which was added while the stage ran.
- A scratch session of the RAM clock skew section (``flow/macro_clock_top.tcl``) on run top_place_14's tree-stage
  database.
- T2: T1's placement with a first version of ``flow/noc_gates_top.tcl``, tree stage.
- T3: T1's placement with the committed ``flow/noc_gates_top.tcl`` (its header comment reworded since), tree
  stage and global route.

The placement stage of T2 and T3 was T1's database with the new session run on it by hand, and its stage key
written to match, so that make went on from the tree stage. Figures are the flow's, in ps, setup at the slow
corner and hold over both corners, on placement estimates up to the tree stage and on global-route estimates
after it.

Cause
-----

Every setup miss of run top_place_14 starts at a NoC input (``noc*_rvalid``, ``noc*_wready``, ``noc*_rid``,
``noc*_bid``, ``noc*_bresp``). Those inputs have half the fclk period outside, counted from the mean clock
arrival at the top's registers, and their paths end at clock gate enables and RAM address and enable pins, whose
clock pins the tree puts ahead of that mean: ``u_noc1.g_rin``'s gate by 255 ps (ICG delay and three levels of
its own tree), the RAMs by 85 to 173 ps (a leaf's depth, ahead of the branch delays that the registers get).
The placer, which sees ideal clocks, put the logic of these enables beside the hold lines' controls in the west
of the logic column: on top_place_14's database, ``noc0_rvalid`` ran 130 um west to the AND gate of
``u_noc0.g_rin``'s enable and 58 um back east to the gate, and ``u_noc1.g_rin``'s gate stood 60 um west of its
538 registers, which sit at the NoC pins.

Three changes, each in the top's own files:

- The flow SDC's extra 200 ps on those inputs until the tree is built, so that placement's repair sizes their
  logic for the clocks that the tree will give.
- ``flow/noc_gates_top.tcl``, a third session of the placement stage: each clock gate whose enable comes from a
  NoC input through gates alone moves to the middle of its registers, with the enable's last logic gate, or a
  copy of it where it has other loads (14 gates moved, 4 copies).
- A RAM clock skew section in the tree stage's second session: delay cells ahead of a RAM's clock pin while its
  inputs are short of 40 ps of setup, its outputs keep 100 ps and its inputs the hold margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, after repair
     - After the second session
     - Global route
   * - top_place_14 (flow of commit cf3276d)
     - -78.8 setup, -19.4 hold
     - -68.5 (TNS -506.4), -11.6
     - -28.9 (TNS -205.3), -28.4
   * - T1, SDC
     - -46.8 (TNS -136.8), -48.6
     - -56.9 (TNS -189.0), -22.0
     - stopped
   * - T2, SDC and the gates' first version
     - -134.8 (TNS -241.2), -48.4
     - -145.5 (TNS -262.6), -29.2
     - stopped
   * - T3, SDC and the gates
     - -11.5 (TNS -11.5), -43.0
     - -20.7 (TNS -20.7), -12.4
     - +8.9 (TNS 0), -38.5; no overflow, 4 clock pins over 60 ps (worst 126.1 ps)

With the extra input delay, placement's repair started at -192.4 ps against the tightened budget and ended at
-117.5 ps (240 cells sized up, 344 to a faster VT, 39 buffers), where the flow of top_place_14 had resized 52
cells. T1 then left 8 setup endpoints at the tree stage, against 17: the RAM inputs mostly passed, and the two
``g_rin`` gates (-56.9 and -37.8 ps) were the worst. Its hold misses moved to RAM address and enable pins behind
``wready`` (-22.0 ps at ``u_noc0.u_pong_high.u_macro/ce_in``), whose paths the sizing made quicker at the fast
corner, and the RAM skew section added nothing: each RAM's inputs had 40 ps of setup or were short of hold.

T2's copy of the enable's last gate was a repair buffer, not the AND gate ahead of it, so the enable ran from the
pin to the west and back to the moved gate: the two ``g_rin`` gates read -145.5 and -113.1 ps. The other misses of
T1 were -2.4 ps at worst. The committed session walks back through repair buffers to the logic gate and feeds the
copy from ahead of the repair buffers on its inputs; T3 then leaves one setup endpoint at the tree stage.

On run top_place_14's tree-stage database, the RAM clock skew section alone gave ``u_noc0.u_pong_high`` three
delay cells: its inputs went from -43.9 to +44.3 ps of setup, their hold from 66.3 to 11.9 ps and its outputs
from 394.8 to 291.1 ps, and the stage's TNS from -506.4 to -219.0 ps. Two other RAMs were refused, since one cell
took their inputs' hold below the margin.

T3's global route starts at -30.0 ps of setup and -57.1 ps of hold before its repair, and its repair to the
10 ps margin ends with no setup endpoint below zero, against -28.9 ps (TNS -205.3 ps) on run top_place_14. Its
hold, -38.5 ps, is 10 ps worse than there and stays open: the touch-up stage on the routed database repairs
hold, but on the earlier RTL run top_route_06 still read -28.9 ps at the fast corner after it.

Not done: the detailed route and later stages, on any of the trials. The trials ran on the views of run
port_route_09, whose RTL has the 8-piece read queue; the flow's next run of the top takes the views of the
partition on the current RTL.
