# Silchar-ATU

Silchar-ATU is the inbound address translation block of a multi-host SmartNIC SoC. It takes PCIe memory
requests from eight x4 Gen5 endpoints, matches each 256-byte piece against six BARs and a set of translation
windows, and issues the translated requests as AXI4 transactions to the SoC's NoC, returning read data as
completions. One port partition, `atu_port`, is hardened once and placed eight times (`u_port0` to `u_port7`)
under the top, `atu_top`, which merges the partitions onto two 512-bit NoC ports through write-combining
buffers and serves the register port. The kit is ASAP7. The design runs in three modes on one layout: `gen5`
(link clock 1,000 MHz), `gen4` (500 MHz) and `shift` (scan).

![atu_top placed, run top_place_14](runs/atu_top_place_14.png)

The picture is the placed top of run top_place_14 (437.184 x 503.424 um), on the top's current RTL and the
views of the partition before its read queue change: the eight partition strips on the west, with the link pins
on the die's west edge, and the top's logic column with the write-combining RAMs on the east. The routed partition of run port_route_10 is in `runs/atu_port_route_10.png`,
and the last routed top, on the RTL before the changes described below, in `runs/atu_top_route_06.png`.

## Status

The design is **not signed off**. After both levels had been laid out, the RTL changed for six faults at the
ports (review cases X18 to X23 in the design review, every change listed in `runs/rtl_freeze.rst`): a release
flag for each read queue entry, so that a waiting read leaves however many later writes complete; the
completer ID's handshake into the link clock; a header sent as the first line of a request's later piece
arrives; a spare staging register for each partition in the top's write combining, so that the W data of an
accepted AW never waits for `awready`; six hold lines for each partition in the top's read return, so that a
NoC answering different IDs in any order keeps the link rate; and a read queue of 16 pieces, so that reads
waiting at the fence for a write round trip of up to about 200 fclk cycles keep the stream moving. On that RTL
both levels' benches pass all twelve runs, and coverage and mutants pass at both levels.

The partition on that RTL is built again from synthesis to views (run port_route_10, `runs/port_route_10.rst`) and
routed without violations, at 57.4% of its core against the required 53%, a miss that stays open. `signoff run signoff/atu_port.toml
--record` on it gives **SIGNOFF PASS atu_port**: setup +11.1 ps and hold +11.2 ps in every mode, with its figures
recorded in `runs/signoff.csv`. The partition's own reset, scan flush and rate switch checks pass on its netlist.

The top is laid out on the current RTL in run top_route_07 (`runs/top_route_07.rst`), from synthesis on the
final views of run port_route_10, and streamed to GDS. Its own RTL is that of commit c8abc0c: synthesized at
73,087 cells and 37,264 flops of its own (35,629 and 14,682 before the hold lines, 24,576 of the flops in them).
Global route has no overflow, and the detailed route leaves no router violation. A VT swap stage on the routed
database (commit 43940cd), with every wire kept, then swaps 231 cells to a quicker threshold voltage for setup,
19 drivers for slew and 1,159 cells to a slower one for hold; the final stage reads its database. The final
report reads setup -13.8 ps at the slow corner (2 endpoints, against -27.6 ps on 15 before the swap) and hold
-0.4 ps at the fast corner (1 endpoint, against -11.1 ps), with one pin over the slow corner's 320 ps slew
(against 34). The touch-up stage, which would add and move cells for these last misses, is out of the chain,
since its route of 779 hold buffers ended at 1,882 router violations.

`signoff run signoff/atu_top.toml --record` on this layout was stopped before its verdict, to land: the
timing audit behind the clocks, sdc, constrained and exceptions checks runs its three modes one after another
(gen5 in 74 minutes, shift in 94), and its gen4 session, started 4 h 19 min into the run, was in its first
pass when the run was stopped, so a whole run takes more than five and a half hours. Its printed
checks: lock, structure, design, bench, coverage, equivalence, RTL match, placement, gate-level simulation,
mutants, grid, crossings, parasitics, corners, DRC, macros, power and LVS pass; size is open; electrical is
open with one pin over the slow corner's 320 ps slew (348.8 ps, against 34 pins before the VT swap); slack
fails on 24 of 54 items. Setup misses by 24.2 ps on 5 endpoints, at a NoC clock gate behind `noc1_wready`.
The top's own hold passes at every corner. The link ports' hold (-309.4 ps at the slow corner) and output
setup (-125.1 ps in gen5, -550.4 ps in gen4) in gen5 and gen4 are open with a `tool:` reason: no register of
the top is on a link clock, so sign-off counts these budgets from the clock port, while the partition's
sign-off counts them from its link registers, about 376 ps later; flat timing, below, stands in and passes
every link clock group. Output hold in shift at the link outputs misses by 23.0 to 30.8 ps, where the
partitions' link registers are clocked ahead of the top's sclk registers; those items had no pending row when
the run started, which makes the check fail rather than stay open, and they have one now. A second run, `--only routing,ir,levels,goals,bench`, gives bench a pass and ir open as before the VT swap (7.05% on VDD and 5.76% on VSS against 2.0%, the worst nodes inside partition copies, where the own IR check below passes); its routing, levels and goals checks had not printed when it was stopped, to leave memory for a CI run. On the second route stage's layout, a run of its own passed macros, routing (5 of 5 items) and levels.

The own checks on the routed top: flat timing misses setup by 12.0 ps (1 endpoint) and hold at the fast corner
by 3.9 ps (1 endpoint) in gen5 and gen4, passes every link clock group, and misses shift hold by 17.1 ps at the
fast corner (493 endpoints, the worst at link inputs into the partitions' receive registers); the clock trees
miss fclk skew (156.7 ps against 100), fclk insertion (670.6 ps against 600), the partitions' lclk insertion
(376.1 ps against 350) and the port registers' spread (up to 90.0 ps against 30); scan flush passes on all 36
chains, once the flush's cell models give each flop's output 1 ps after its clock (without it, chains 33 and
34 read one flop short, where a chain passes between clock branches of different depth in the zero-delay
simulation); reset and the IR check with each partition's current spread over its pins pass (the top's grid
1.41% on VDD and 1.30% on VSS, 2.00% and 1.89% with the partition's own drop, against 2% and 3%, on the VT
swap stage's final database and the power of the sign-off run above). Earlier runs on the views of run port_route_09 (runs top_place_14 and top_place_15, `runs/top_place_14.rst`
and `runs/top_place_15.rst`) led to three changes in the top's flow for the NoC inputs, whose setup misses end at
clock gate enables and write-combining RAM inputs: more input delay on those inputs until the tree is built, the
clock gates with enables from NoC inputs moved to their registers with their enables' last gates, and delay cells
ahead of RAM clock pins where the inputs need setup and the outputs have it to spare. Run top_route_07 adds a
fourth, the test muxes at the clock roots fixed for the tree builder, which had cloned the fclk root and
balanced every fclk branch to one 172 ps later, and a fifth, the VT swap stage. The other top runs in `runs/`
were made before the read queue change, and top_place_01 to top_place_12 and top_route_01 to top_route_06
before all six RTL changes. They record the flow and its fixes, and their figures no longer describe the
design. The top's crossing entries for the partitions' pins name their destinations by domain, and the top's
crossings check passes with them on run top_route_07's routed netlist (11 of 11 items).

Every miss stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition cells (synthesis) | nearest 26,000 with `WINDOWS` in 4 to 16 | 38,683 at `WINDOWS` = 4 | port_route_10 |
| Top's own cells (synthesis) | 15,000 estimated, 30,000 in the limits | 73,087 (37,264 flops) | `make top-synth`, c8abc0c |
| Macros | 6 per partition, 8 in the top, 56 | 6 and 8, 56 | port_route_10, top synthesis |
| Header to crossing | at most 8 link cycles | 7 | specification, section Budgets |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, seven not applicable (`record` among them, since the run wrote the figures) | `signoff run --record` atu_port, port_route_10 |
| Partition setup and hold, every mode, SS and FF, extracted | no negative slack | setup +11.1 ps, hold +11.2 ps | same run |
| Partition clock pin slew at the typical corner | at most 60 ps | passes (27 of 27 clock items) | same run |
| Partition routing overflow, router violations, DRC, LVS | none | 0, 0, 0 judged (14,424 markers in 15 rules that stock blocks break too, 36 of 174 windows), LVS clean | same run |
| Partition static IR | 1.0% | 0.59% | same run |
| Partition utilization | 53% | 57.4% of the 16,071 um2 core (open: the 16-piece read queue, in a strip sized for the 8-piece one) | flow report, port_route_10 |
| Partition power (workload, typical corner) | measured | 63.4 mW (macros are estimates) | `signoff run` atu_port, port_route_10 |
| Partition SLVT share | at most 28% | 0.8% | flow report, port_route_10 |
| Partition crossings, equivalence, gate-level bench | pass | pass, the completer ID handshake's entries among the crossings | `signoff run` atu_port, port_route_10 |
| Rate switch, four-state reset and scan flush on the routed partition | as the specification | pass (18 reads and 18 writes across the switch and back; no unknown control output after reset; 4 chains flush) | own checks, port_route_10 |
| Top layout, timing, IR, DRC, LVS, flat timing, trees | as the limits | routed with no router violation, DRC and LVS pass; after the VT swap stage, setup -13.8 ps and hold -0.4 ps in the final report, sign-off setup -24.2 ps (5 endpoints) and one pin over the slew limit; sign-off stopped in its timing audit before a verdict (a whole run takes more than five and a half hours); own IR and scan flush pass, flat timing and trees miss (open) | top_route_07 |
| Bench | every run passes, under 40 s together | 12 of 12 runs pass at both levels, 28.9 s of simulation together at the top | `make test`, 3d43f6b |
| `read512_cycles` | at most 34 | 34 over 320 reads, a quarter of them with the latest NoC answers allowed to the second piece | bench run test=read512, 3d43f6b |
| `link_beats_pct` | at least 100 | 99 (open), with the NoC answering each read when due; run test=round_trip 98 to 99 with the read round trip spread over 50 to 100 ns, depending on the seed, and 100 with each B 50 to 100 ns after its last W beat | bench runs test=workload and test=round_trip, 3d43f6b |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (19 of 20 by the top's bench alone, which is what a release counts); top 26 of 30 and 19 of 20 | `make test`, 3d43f6b |
| Coverage, lines and branches | 90% | partition 99.3% and 99.5%; top 99.2% and 98.3% | `make test`, 3d43f6b |

Closed: the specification, interface and review table; the Murphi models; the RTL of both levels, with the changes
after the freeze listed in `runs/rtl_freeze.rst`; the bench and reference model; constraints by mode; the flow
from synthesis to GDS at both levels, with scan stitching, clock trees (a buffer for the mux's enable flops, sclk
balanced at the test muxes, macro clock pins on the register tree, a spine for the partitions' fclk pins at the
top, the NoC inputs' clock gates at their registers and RAM clock skew at the top), hold repair at the fast
corner, a repair stage, a touch-up stage, a VT swap stage and a setup ECO stage on the routed partition, the top's
M8 and M9 mesh and its bump feed points, routing and hand-off views; our own checks, each shown failing on a bad
input; coverage in CI.

Open, with the reason in `signoff/pending` and in the run records:
- The top on the current RTL (run top_route_07 with its VT swap stage): setup -13.8 ps and hold -0.4 ps in the
  final report (sign-off: setup -24.2 ps on 5 endpoints, at a NoC clock gate behind `noc1_wready`), one pin
  over the slow corner's slew limit, output hold in shift at the link outputs (-23.0 to -30.8 ps, where the
  partitions' link registers are clocked ahead of the top's sclk registers), fclk skew and insertion, the
  partitions' lclk insertion and the port registers' spread through the top, and shift hold at the link
  inputs in flat timing. Each of the last setup, hold and slew misses needs a cell moved, resized or added,
  and so a route; the touch-up stage, which would do that on the routed top, is out of the chain, since its
  route did not converge. The link ports' hold and output setup in gen5 and gen4 are open with a `tool:`
  reason: no register of the top is on a link clock, so sign-off counts their budgets from the clock port,
  while the partition counts them from its link registers; the own flat timing stands in and passes every
  link clock group. A whole sign-off run takes more than five and a half hours, and the one on this layout was stopped in its timing audit, so clocks, sdc, constrained, exceptions and the record are not judged on it. The flow's fixes from the top's passes stand: a tie cell for each
  constant load, the RAM clock buffers fed at a leaf's depth, delay cells ahead of RAM inputs that hold repair
  leaves, scan chains ordered by clock gate, a detailed route in two stages (`runs/top_place_07.rst` to
  `runs/top_place_12.rst`, `runs/top_route_05.rst` and `runs/top_route_06.rst`), the NoC inputs' changes of
  run top_place_15, the fixed clock roots of run top_route_07 and the VT swap stage. The hold lines double the
  top's logic. The 90 um logic column holds them through global route with no overflow (runs top_place_14,
  top_place_15 and top_route_07). The top's detailed route at 14 threads held 46.7 GiB on the machine's 48 GiB
  without swap and was stopped by the kernel. It runs at 12 threads. On this machine it ran with 24 GB of swap
  added, and its process held up to 53.6 GiB in memory and swap together, with up to 14.8 GiB in swap.
- The top's own logic is 73,087 cells against the 15,000 estimate and the limits' 30,000 (review findings R10
  and X20), and the whole design is well above the requirements' 223,000 cells (504,127 cells in the routed design of run top_route_07, as the own SLVT check counts them).
- `link_beats_pct` is 99 against 100: transmit loses 6 of 2,000 cycles in run test=workload, and up to 35
  with the read round trip spread over 50 to 100 ns and up to 63 with both round trips spread (figures 98
  and 96 at the lowest, depending on the seed), whenever a read's latency sets a new maximum
  (`runs/bench_workload.rst`).
- Partition utilization is 57.4% of the core against the required 53%. The read queue of 16 pieces added 3,502
  cells at synthesis, and the partition was routed again in the strip that had been sized for 8 pieces. Sizing
  the strip again changes the partition's outline and the top's floorplan, so it needs a new layout of both
  levels, which has not been run.
- The partition's lclk insertion from the mux, 376.1 ps against 350 at the slow corner, measured through the
  top's final netlist of run top_route_07 on the partition of run port_route_10.
- Mutants that survive at the top (26 of 30 are caught, which meets the target), each with no legal stimulus
  that exposes it: a register-reset synchronizer stage (shows only in STATUS in the first access after a
  register reset, which the specification leaves free), the link side's cleared flag in FLUSH (needs a fabric
  reset shorter than the required 8 cycles), a write-buffer read address while its read is off (the macro
  ignores it), and the link side's check of an empty write command FIFO (the other side's reset is always seen
  first). The bench writes a new CPL_ID only on port 5 under traffic; the lock's use of the link side's report
  is not exposed by a legal access either, since the report clears before the top can deliver the next one.
- The completer ID test (bench run test=regs) passes on the RTL before the handshake too, since two-state
  simulation shows no mixed ID; the sign-off crossings check is the test that fails there (32 unlisted
  crossings from `u_regs.cpl_id` into `u_cpl.tx_data` and `skid_data`).
- The gate-level link model has known weaknesses (`runs/rate_switch_01.rst`): a read header's `rx_np_ready`
  can only be seen a cycle ahead, AR addresses and completion byte counts are not checked, and at the switch
  to Gen4 its clock follows the netlist's mux two cycles late.
- The bench has no NoC that holds `arready` low while R is offered, so an R handshake waiting on a later AR
  is found only by reading the RTL.
- `runs/signoff.csv` holds the partition's figures; the top has no recorded run yet (run top_route_07's whole
  sign-off was stopped before its verdict), so its `record` check stays open.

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
stages, a fixed number of passes and then the rest, each with its database), repair, touch-up, VT swap and
setup ECO stages on the routed partition (the last takes hold buffers off the last setup misses where hold
allows), a VT swap stage on the routed top (setup, slew and hold, with every wire kept), a touch-up stage on
the routed top (`make top-touchup`, out of the top's chain: its route has not converged, and
`TOP_FINAL_INPUT=touchup` puts it in place of the VT swap stage), final (fill, extraction, SDF, GDS) and
the hand-off views
(LEF and one Liberty file a corner). The top's stages read the partition only through its views, so their
keys end in a digest of the views' content: a partition run again to the same views leaves the top as it is.
`make all` runs both levels. `NUM_THREADS` (default 8) is pinned because
the tools repeat exactly only at a fixed count, and so is `TOP_ROUTE_THREADS` (default 12), the top's detailed
route. That route runs alone. In run top_route_07 its process held up to 53.6 GiB in memory and swap together,
so a machine of 48 GiB needs swap for it. `make signoff` rebuilds every level to GDS and runs `signoff`
and our own checks (`make own-checks`: utilization and channels, SLVT share, tree skew and insertion, flat
timing across the hierarchy, a four-state reset simulation, a scan flush of every chain (cells without delay, each flop's output 1 ps after its clock), the rate switch on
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
