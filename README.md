# Silchar-ATU

Silchar-ATU is the inbound address translation block of a multi-host SmartNIC SoC. It takes PCIe memory
requests from eight x4 Gen5 endpoints, matches each 256-byte piece against six BARs and a set of translation
windows, and issues the translated requests as AXI4 transactions to the SoC's NoC, returning read data as
completions. One port partition, `atu_port`, is hardened once and placed eight times (`u_port0` to `u_port7`)
under the top, `atu_top`, which merges the partitions onto two 512-bit NoC ports through write-combining
buffers and serves the register port. The kit is ASAP7. The design runs in three modes on one layout: `gen5`
(link clock 1,000 MHz), `gen4` (500 MHz) and `shift` (scan).

![atu_top routed, run top_route_06](runs/atu_top_route_06.png)

The picture is the routed top of run top_route_06 (383.952 x 503.424 um): the eight partition strips of run
port_route_07 on the west, with the link pins on the die's west edge, and the top's logic column with the
write-combining RAMs on the east. The partition of run port_route_07 alone is in `runs/atu_port_route_07.png`.

## Status

The design is **not signed off**. The partition (RTL frozen at commit e4e708a and unchanged since) has been
taken through scan, clock trees, routing, a repair stage, a touch-up stage on the routed database and GDS,
and `signoff run` in full with its record reads **SIGNOFF PASS atu_port** (run port_route_07, on a strip widened
to hold 53% and with a VT swap stage on the routed database; our own lclk insertion figure still misses by
4.3 ps, see below). On a machine that started with an empty build folder, `make NUM_THREADS=8 port` built
the partition again from synthesis to views with the same figures in every stage's report (final report:
setup 9.4 ps, hold 7.1 ps, 46,227 cells), and `signoff run signoff/atu_port.toml` on that build (without
`--record`) read SIGNOFF PASS atu_port again, 28 checks passing. The top
(RTL frozen at e4e708a, with one change since for review finding X14 at commit 394b65c) was routed without
violations and streamed to GDS on the earlier partition (run top_route_02), and `signoff run` has judged it
but for DRC and the four checks that rest on a timing audit which timed out; its timing is not repaired yet.
On the current partition the top (run top_route_06, on run top_place_09's placement, with scan chains ordered
by clock gate and a placement density of 0.50) is routed without router violations, through its touch-up,
final and view stages and streamed to GDS; `signoff run --only placement,macros,grid,routing,antenna` passes
on it but for a stale pending row, and the rest of sign-off has not been run on it, since its flow report
reads setup -136.2 ps and hold -28.9 ps (runs/top_route_06.rst). On the rebuilt partition's final views
the top is built again through its tree stage (run top_place_12, runs/top_place_12.rst) with the flow's
changes since: a tie cell for each constant load, a RAM clock buffer fed at a leaf's depth (the session's
setup from -47.0 to -3.5 ps) and delay cells ahead of the RAM inputs that hold repair leaves short (725
cells, hold from -40.3 to -21.8 ps, trial top_place_11). Its global route, which now repairs setup to a 30 ps margin, has no overflow but ended at setup -35.8 ps and hold -23.6 ps: the setup repair reached +8.3 ps and then gave up 44 ps in its last phase, which has not been read yet. No detailed route has run on it.
Every miss stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition cells (synthesis) | nearest 26,000 with `WINDOWS` in 4 to 16 | 34,949 at `WINDOWS` = 4 | port_route_05, e4e708a (frozen RTL) |
| Top's own cells (synthesis) | 15,000 estimated, 30,000 in the limits | 35,671 (14,682 flops) | top_route_02, e4e708a |
| Macros | 6 per partition, 8 in the top, 56 | 6 and 8, 56 | port_route_04, top_route_02 |
| Header to crossing | at most 8 link cycles | 7 | doc/specification.rst, Budgets |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, the rest not applicable | `signoff run` atu_port, port_route_07 |
| Partition setup and hold, every mode, SS and FF, extracted | no negative slack | setup +6.3 ps, hold +7.1 ps | same run |
| Partition clock pin slew at the typical corner | at most 60 ps | passes (27 of 27 clock items) | same run |
| Partition routing overflow, router violations, DRC, LVS | none | 0, 0, 0 judged (14,632 markers in 14 rules that stock blocks break too, 36 of 174 windows), LVS clean | same run |
| Partition static IR | 1.0% | passes | same run (0.59% on run port_route_05) |
| Partition utilization | 53% | 52.8% of the 16,071 um2 core of the wider strip (run port_route_06: 53.5% of the earlier 15,888 um2 core) | flow report, port_route_07 |
| Partition power (workload, typical corner) | measured | 63.1 mW (macros are estimates) | `signoff run` atu_port, port_route_07 |
| Partition SLVT share | at most 28% | 1.0% | flow report, port_route_07 |
| Rate switch on the routed partition | no mux output pulse under 450 ps, no TLP lost, duplicated or reordered | passes on port_route_07's netlist: 18 reads and 18 writes in order, pulses 521 ps high and 479 ps low, with the link model sampling TX at 60% of the link period (runs/rate_switch_01.rst; the earlier model's sample point, inside the Gen5 output transition, gave 9 completions for 18 reads). Cell delays of the slow-corner SDF; Icarus takes no wire delays | own rate run, rate_switch_01 |
| Partition four-state reset and scan flush | no control output unknown; every chain flushes | pass; 4 chains flush | own checks, port_route_07 |
| Top setup and hold, every mode, SS and FF, extracted | no negative slack | setup -208.7 ps (2,391 endpoints, slow corner); hold -388.7 ps and output setup -229.2 ps on the link ports, which sign-off times from the top's pin; the top repairs neither setup nor hold in this pass | `signoff run` atu_top, top_route_02, 939c978 |
| Whole design, cells after routing | about 223,000 | 419,464 (8 x 46,344 + 48,712) | port_route_03, top_route_02 |
| Flat timing across the hierarchy | no negative slack | gen5 and gen4 alike: setup -208.7 ps (SS), hold -128.5 ps (SS) and -150.9 ps (FF); shift: setup passes, hold -71.4 ps (SS) and -100.6 ps (FF) | scripts/flat_timing.tcl, top_route_02 |
| lclk trees (every partition copy) | skew 80 ps, insertion 350 ps from the mux | 172.7 ps, 518.0 ps on the partition of port_route_03; the partition alone: 33.3 ps, 429.5 ps (port_route_04) and 87.9 ps, 365.4 ps (port_route_05) and 88.2 ps, 365.4 ps (port_route_06) and 78.2 ps, 354.3 ps (port_route_07, gen5 and gen4 alike), flow's extraction, not yet through the top | scripts/clock_trees.tcl, top_route_02; port_route_04.rst to port_route_07.rst |
| fclk through the hierarchy | skew 100 ps, insertion 600 ps | 174.7 ps over 23,926 registers, 612.8 ps; port registers up to 101.4 ps from their clock's mean against 30 | scripts/clock_trees.tcl, top_route_02 |
| Top routing, DRC, LVS, static IR (2.0%) | none; 2.0% | routing passes (router 0 violations after 18 passes), LVS clean (metal and vias traced), DRC 0 judged violations (398 of 1,989 windows drawn); IR 7.76% on VDD with each partition's whole current at one node; 3.56% (VDD) and 4.12% (VSS) with it spread over the partitions' pins | `signoff run` atu_top and own IR check, top_route_02 |
| Top equivalence, gate-level bench, crossings | pass | 2,501 outputs and 14,682 registers proved against the synthesized netlist and the RTL; every run passes on both netlists; crossings pass | `signoff run` atu_top, top_route_02 |
| Top's four-state reset simulation and scan flush | no control output unknown; every chain flushes | reset passes; scan: 34 of 36 chains flush, and two of the top's own four lose one shift, where shift hold is not yet repaired | own checks, top_route_02 |
| Bench | every run passes, under 40 s together | 11 of 11 runs of the top's bench pass, 19.2 s of simulation together; the partition's own bench adds one run (0.1 s) | signoff bench at both levels, 502599a |
| `read512_cycles` | at most 34 | 34 | bench run test=read512 |
| `link_beats_pct` | at least 100 | 99 (open) | bench run test=workload |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (19 of 20 by the top's bench alone, which is what a release counts); top 26 of 30 and 19 of 20 (394b65c, the same survivors) | `make test`, 502599a; `signoff run`, 394b65c and port_route_04 |
| Coverage, lines and branches | 90% | partition 99.3% and 99.4%; top 99.0% and 98.3% | `make test`, 46b198c; `signoff run` atu_top, 394b65c |

Closed: the specification, interface and review table; the Murphi models; the RTL of both levels, frozen (one change since, for X14); the
bench and reference model; constraints by mode; the flow from synthesis to GDS at both levels, with scan
stitching, clock trees (a buffer for the mux's enable flops, sclk balanced at the test muxes, macro clock pins
on the register tree, a spine for the partitions' fclk pins at the top), hold repair at the fast corner, a
repair stage, a touch-up stage and a VT swap stage on the routed partition, the top's M8 and M9 mesh and its bump feed points, routing and hand-off
views; our own checks, each shown failing on a bad input; coverage in CI.

Open, with the reason in `signoff/pending` and in the run records:
- The top (run top_route_02) is routed and streamed to GDS on the partition of run port_route_03, but setup
  and hold are repaired at neither of its stages: setup -208.7 ps at the slow corner (2,391 endpoints) and hold
  -150.9 ps at the fast corner in the flow's report and in flat timing. Since then the top's RTL takes the
  partitions' `rready` into flops only (review X14), the tree stage balances the top's fclk branches, the
  partitions' spine leads by 50 ps instead of 150, and setup and hold repair are on. Trials on the earlier
  partition's views (run top_place_03) took tree-stage setup from -176.9 to -67.2 ps before repair and to
  -1.2 ps after it. The top's next pass, on the partition of run port_route_04 (run top_route_03), ended its
  tree stage with setup +5.3 ps and hold -72.1 ps after 5,294 hold buffers (80 minutes of hold repair); its
  global route ended with that session. Three trials of the tree stage since (run top_place_04) show that the
  top's hold misses come from the 5% early and late derates on the long clock paths that the partitions' and
  the top's registers do not share, not from the registers' own arrivals. Run top_place_05 (tree stage on the
  partition of run port_route_05, not routed) gives the write-combining RAMs clock buffers of their own at
  their pins (worst clock pin slew 313.9 to 252.0 ps) and frees the HB delay cells for the top's hold repair:
  hold -53.4 ps (TNS -1.7 ns), but setup -76.3 ps where the HB cells pad the NoC inputs.
- fclk through the hierarchy (run top_route_02): 174.7 ps of skew and 612.8 ps of insertion, with port
  registers up to 101.4 ps from their clock's mean. With the link clock's mux moved to its tree's root, the
  lclk trees of the partition of run port_route_05 read 87.9 ps of skew and 365.4 ps of insertion from the mux
  alone (run port_route_04: 33.3 and 429.5 ps): both miss (80 and 350 ps), the skew because the branch
  balancing left the gated branches' means 58 ps apart.
- The top's static IR drop reads 7.76% on VDD against 2%. Sign-off puts each partition's whole current (its
  63 mW) on one node joined to the middle of every supply pin of the copy. The own check that spreads each
  copy's current over its pins (`make own-ir`) misses too on run top_route_02: 3.56% (VDD) and 4.12% (VSS)
  on the top's grid, from unstrapped rows below the write-combining RAMs, ground bumps 40 um from the south
  strip's macros and a thin M8 and M9 mesh (runs/top_ir_01.rst). The floorplan, bumps and mesh are changed
  since; on the placed top of run top_place_05 the same check reads 1.41% (VDD) and 1.30% (VSS) for the top's
  grid, with the top's own cells' power from an earlier netlist, so the routed top is still to be judged. The top's DRC passes on run top_route_02 (398 of its 1,989 windows drawn), and
  its sdc, constrained, exceptions and clocks checks wait on a timing audit that had not finished in 60
  minutes (the top's patience is now 8). 52 pins are over 320 ps of slew, and the top was made with the
  partition's LEF from before its repair stage (review X17).
- Link ports at the top: the top's sign-off constraints time them from the clock at the top's pin, because
  sign-off's mean arrival counts only a level's own registers, while the budget counts from the partition's
  link registers (sign-off reads hold -388.7 ps there). The flow counts them from the partition's registers
  (the mean that its views write), and flat timing across the levels is the check that stands in.
- The partitions' timing views relate every pin to sclk as well, so the top's functional-mode constraints
  disable those arcs and the top's crossing list takes the partition pins on the reason of the partition's own
  crossings check (scheme `other`, not verified by sign-off).
- The top's scan flush: 34 of its 36 chains flush, and two of the top's own four give the marker one shift
  early, where the top's shift hold is not yet repaired (its four-state reset simulation passes).
- Partition (run port_route_07): sign-off passes in full. The strip is 60 sites wider (utilization 52.8%),
  branch balancing takes back a round that spreads the link clock's branches, and a VT swap stage
  (`flow/vt_swap.tcl`, after the touch-up stage) takes the last setup paths from -11.8 to +9.4 ps on the
  routed database with every wire kept (runs/port_route_07.rst). The lclk tree of the partition alone now
  reads 78.2 ps of skew (limit 80) and 354.3 ps of insertion from the mux (limit 350, open). The own
  four-state reset and scan flush pass on its netlist, and so does the own rate run with the link model on the
  port budget (runs/rate_switch_01.rst).
- The top's detailed route on run top_place_07's global route: one call (run top_route_04) was stopped
  after 15 passes with 25 violations and nothing saved, since from its ninth pass each pass took 12 to 23
  minutes on one thread. It now runs in two stages with a database each (`flow/route_detail_top.tcl`, then
  `flow/route_clean_top.tcl`, whose router call retries on DRT-1231 through `flow/drt_retry.tcl`). The first
  stage (run top_route_05) left 245 violations after seven passes, every one in one 11 by 23 um patch of
  the NoC's queue registers beside `u_noc1`'s RAMs, where cells covered 86% of the area, half of them hold
  cells on scan hops between clock gates (7,435 of the 7,762 such hops had one, against 331 of 6,924 hops
  within a gate). The second stage was stopped in its first pass, which reworks every tile
  (runs/top_route_05.rst).
- The top's placement now orders each scan chain by clock gate (`flow/scan_order_top.tcl`): on run
  top_place_08 the hops between gates went from 7,762 to 281, the tree stage's hold cells from 12,887 to
  7,317, and the patch from 86% to 75%. Its global route read setup -87.9 ps and hold -38.3 ps after repair
  and the incremental route (run top_place_07: -44.0 and -42.0), the worst path through one gate on a
  detour in that patch, which was still the densest place and held the global route's congestion
  (runs/top_place_08.rst). At a placement density of 0.50 (was 0.62, run top_place_09) the patch holds 58%
  and no bin is over 63%, the global route writes no congestion report, and setup reads -43.6 ps and hold
  -33.2 ps after global route; the detailed route of that global route is the next step. The fclk branches
  come out at 624.2 to 641.5 ps, about 30 ps later than before (limit 600 from the top's port). The worst
  endpoints are the NoC's write-combining RAMs, whose clock buffers tap the trunks ahead of the branch delays, and
  the far partitions' `cclk` pins read up to 283.5 ps of slew at the tree stage, since the register clock has
  no spine (runs/top_place_07.rst).
- Run top_route_06: the first detailed-route stage left 27 violations after seven passes (1 h 35 min; run
  top_route_05: 245). The second stage, with the clock trees' non-default rules on, stuck at 1,843
  violations, 1,817 of them M1 and M2 spacings naming clock nets; it now takes those rules off
  (`flow/route_clean_top.tcl`) and ended clean in 19 minutes. The touch-up stage split two clock leaves,
  inserted 282 hold buffers and routed 17,418 nets again (15,912 of them its changed cells' neighbours'),
  clean after six passes in 53 minutes, but setup went from -93.6 to -136.2 ps: the worst NoC path crosses a
  buffer 48 to 73 um from its loads. 56 pins are over 320 ps of slew, the worst on one tie cell's net that
  feeds the constant NoC address bits' port buffers. Its views stage had written every corner's view under
  the fast corner's name (a variable that the top's flow SDC also uses); `flow/views.tcl` is mended and both
  views stages now fail unless all three views stand.
- Trial top_place_10 (runs/top_place_10.rst), on views written from the partition's tree-stage database while
  the partition was built again on a new machine: the top's placement now gives each constant load a tie cell
  of its own (44 where one drove every constant NoC address bit), and the tree stage's second session
  (`flow/macro_clock_top.tcl`) feeds a RAM clock buffer that the tree left on a trunk net from the nearest
  leaf (one RAM, `u_noc1.u_pong_high`; the session's setup went from -10.7 to +8.2 ps). Global route read
  -7.0 ps of setup and -28.7 ps of hold without that session, -1.1 ps and -28.9 ps with it. The NoC's read-data input
  registers sit east of the RAM column beside the NoC's pins, so the select of the first quarter crosses that
  column twice on the path that ended run top_route_06; this is not changed yet. The touch-up stage now
  routes again only the nets of changed cells at the top (its neighbour rule is a setting, off at the top),
  which has not run yet. No detailed route ran on the trial.
- Trials top_place_11 (runs/top_place_11.rst): the worst hold endpoints at the top's global route are the
  write-combining RAMs' address and enable pins, reached from the NoC's handshake inputs (input delay 0 from
  the mean fclk arrival) through four gates, with the RAM clocked about 70 ps after that mean at the fast
  corner and a hold time of 50 ps. `repair_timing -hold` leaves them (RSZ-0064) although they have over 100
  ps of setup slack; the tree stage's second session now puts delay cells ahead of them while 30 ps of setup
  stays. Pins with less setup room than that stay short (-21.8 ps on run top_place_12), and only a change of
  the RAM's clock arrival or of the logic ahead of the pin can serve them. Three floorplans that would keep
  the NoC's read-data registers west of the RAM column were tried and none adopted: a blockage stops the
  placement (cells outside rows), cut rows beside the strip moved the registers into the gaps between the
  RAMs and made u_noc1's return path worse (-29.2 ps with ideal clocks), and cut rows over the whole column
  leave the port buffers out of the legalizer's reach.
- The partition's touch-up, VT swap, final and view stages, due again after the touch-up script changed,
  were run again in a folder of their own: the views, netlist, DEF and database came out byte for byte those
  of run port_route_07, and the GDS, SPEF and SDF differ only in their dates.
- The gate-level link model has known weaknesses (runs/rate_switch_01.rst): a read header's `rx_np_ready`
  can only be seen a cycle ahead, AR addresses and completion byte counts are not checked, and at the switch
  to Gen4 its clock follows the netlist's mux two cycles late.
- The whole design is 419,464 cells against the requirements' 223,000, and the top's own logic is over its
  15,000 estimate and the limits' 30,000 (review finding R10).
- `link_beats_pct` is 99 against 100: transmit loses 1 to 6 cycles in 2,000 whenever a read's fence wait sets
  a new maximum.
- Mutants that survive at the top, each with no legal stimulus that exposes it: a register-reset
  synchronizer stage (shows only after a `crst_n` pulse shorter than the specified 8 cycles, and then only in
  STATUS, which the specification leaves free in the first access after the reset), the link side's cleared
  flag on leaving FLUSH (same outcome for every fabric reset of legal length), a write-buffer read address
  while idle (no output can change), the link side's check of an empty write command FIFO (a reset of legal
  length is always seen first), and the completer-ID lock opening on the enables alone (the specification
  bounds the lock only from above). The partition's two former survivors are caught: `split_busy` in the flush
  condition by the fabric-reset run, which now requires CA for a read still being cut, and `w_final` into
  `axi_wlast` by a bench of the partition alone (`tb/atu_port_tb.sv`), since the top does not read WLAST. A
  release counts only the top's bench, so there the partition's control set stands at 19 of 20.
- `runs/signoff.csv` holds the partition's figures (run port_route_07); the top has no recorded run yet, so its `record` check stays open.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the design off; the project writes no
  copy or wrapper of its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.
- KLayout (streaming the GDS) and Icarus Verilog 13 (our gate-level checks), for `make signoff`.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- `make`, `python3` with docutils.

## Test command

```
make check
```

`.ci/run` calls it. It checks the documents, runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels, places the partition (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), holds the placed partition to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (and shows that script failing on `tests/cases/floorplan_bad_settings.tcl`), and
runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

## Building

`make port` and `make top` run the flow stage by stage into `build/` (one checkpoint a stage; a stage reruns
when the content of its inputs changes): synthesis, floorplan, power grid, scan flops, placement with scan
stitching, clock trees (with branch balancing at the top), global route, detailed route (at the top in two
stages, a fixed number of passes and then the rest, each with its database), repair, touch-up and VT swap
stages on the routed partition and a touch-up stage on the routed top, final (fill, extraction, SDF, GDS) and
the hand-off views
(LEF and one Liberty file a corner). The top's stages read the partition only through its views, so their
keys end in a digest of the views' content: a partition run again to the same views leaves the top as it is.
`make all` runs both levels. `NUM_THREADS` (default 8) is pinned because
the tools repeat exactly only at a fixed count. `make signoff` rebuilds every level to GDS and runs `signoff`
and our own checks (`make own-checks`: utilization and channels, SLVT share, tree skew and insertion, flat
timing across the hierarchy, a four-state reset simulation, a scan flush of every chain, the rate switch on
the routed netlist, and the top's static IR drop with each partition's current spread over its supply pins,
which reads both levels' sign-off power). It takes hours and runs outside CI. `make power-sources` copies the top's bump feed points
into `signoff/atu_top.power.toml`. `make model` runs the Murphi models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros with the LEF pin names |
| `tb/` | the top-level testbench, a bench of the partition alone and the reference model |
| `model/` | Murphi models of the ordering protocol and the read pipeline |
| `doc/` | specification, interface and review table |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the settings of each level |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the open items |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `runs/` | the table of runs and the record of each run that decided something |
