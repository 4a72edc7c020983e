top_route_05: the top's first detailed-route stage, and where its last violations lie
======================================================================================

What was run
------------

``make -o port-views NUM_THREADS=8 top-route-detail`` at commit 8dd0a26 in the main build folder: the first
detailed-route stage (``flow/route_detail_top.tcl``, 14 threads) on run top_place_07's global route, with the
router's last pass set to 6. It ran seven passes in 2 h 13 min, wrote its database and the router's violation
report, and left 245 violations. The pass figures are those of run top_route_04 (same database, same thread
count); memory peaked at 41,176 MB.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations after it
     - 35,959
     - 9,258
     - 8,130
     - 1,439
     - 800
     - 373
     - 245
   * - Elapsed (min)
     - 19
     - 31
     - 27
     - 23
     - 14
     - 10
     - 9

Where the violations lie
------------------------

Every one of the 245 lies in one patch, x 321 to 332 um and y 123 to 146 um, beside the west halos of
``u_noc1``'s write-combining RAMs (``u_pong_high`` and ``u_ping_low`` at x 348.6 um): 84 end-of-line
keep-outs, 63 metal spacings, 39 shorts, 34 cut spacings, 16 end-of-line spacings, 8 rechecks and one cut
short, on M2 to M6. The nets named most are clock nets of ``u_noc1``'s queue gates
(``u_noc1.g_queue[*].gated_clk``), RAM read data (``u_noc1.ram_rdata[872]``, ``[828]``) and repair buffers'
nets. This is the tile that run top_route_04's one-thread tail worked on.

A session on the stage's database (reads only, not committed) counted the cells in the box x 318 to 335 um,
y 120 to 148 um: 2,226 cells with 409 um2 of the box's 476 um2 (86%), of which 849 are hold cells (HB1 to
HB4) and 572 scan flops. Of the hold cells there, 437 drive the scan inputs of the queue's ``burst``
registers and 153 those of the ``g_assembly`` registers, each the only cell between one flop's output and
the next flop's scan input.

Over the whole top, 12,987 hold cells stand in the netlist, and 7,766 hold-cell chains end on a scan input.
Each of those joins two flops on different clock nets. Traced by clock gate (the ICG above each flop's clock
pin, or the root where no gate stands):

.. list-table::
   :header-rows: 1

   * - Chain hop
     - Hops
     - With a hold cell
   * - Between flops of one clock gate
     - 6,924
     - 331
   * - Between flops of different gates
     - 7,762
     - 7,435

The chains are stitched by location, so at almost every other flop they pass to a flop of another gate,
whose clock path parts from the first one's above the gates. In shift the 5% early and late derates act on
that whole non-common part of a tree of some 600 ps, and the hop needs a hold cell. Those cells fill the
gaps beside the scan flops, most where the queue registers sit packed against the RAMs.

The second stage was started on this database (commit 7a91e74) and stopped after 15 minutes, once the change
below put it due again: its first pass reworked every tile, as expected, and stood at 1,298 violations at
60% of that pass after 9 minutes.

What changed for the next pass
------------------------------

The top's placement stage orders each chain by clock gate in a second session
(``flow/scan_order_top.tcl``): each chain keeps its flops and its ends and takes them one gate after another,
each gate's flops in the order that the chain met them, the gates in the order of the chain's first visit.
The flow then repairs and legalizes as the placement stage does. A trial on run top_place_07's placement
database (a folder of its own, 31 s):

.. code-block:: text

   scan_order: hops between clock gates 7762 before, 281 after; 11 buffers left without loads removed
   [INFO RSZ-0038] Inserted 14 buffers in 5 nets.

Chain hops from driver to flop measured 28.8 mm before and 44.1 mm after (23 and 54 hops over 50 um), about
1.5% of the placement's 980 mm of wire. The partition's chains are not changed; the partition's stages
keep their keys.

Not run: the rest of the detailed route on this placement, the touch-up, final stage, views, sign-off and
our own checks on the top.
