# Silchar-ATU

Silchar-ATU is the inbound address translation block of a multi-host SmartNIC SoC. It takes PCIe memory
requests from eight x4 Gen5 endpoints, matches each 256-byte piece against six BARs and a set of translation
windows, and issues the translated requests as AXI4 transactions to the SoC's NoC, returning read data as
completions. One port partition, `atu_port`, is hardened once and placed eight times (`u_port0` to `u_port7`)
under the top, `atu_top`, which merges the partitions onto two 512-bit NoC ports through write-combining
buffers and serves the register port. The kit is ASAP7. The design runs in three modes on one layout: `gen5`
(link clock 1,000 MHz), `gen4` (500 MHz) and `shift` (scan).

![atu_port routed, run port_route_03](runs/atu_port_route.png)

The picture is the routed partition of run port_route_03 after its repair stage (the frozen RTL on a
283.716 x 57.51 um strip; link pins on the west edge, the row of six register-file macros on the south edge
at the link-to-fabric boundary, fabric logic east).

## Status

The design is **not signed off**. The partition at the frozen RTL (commit e4e708a) has been taken through
scan, clock trees, routing, a repair stage and GDS, and `signoff run` has judged it in full (run
port_route_03). The top's pass on that partition (run top_route_02) reached detailed routing, which was
stopped in its third pass; its record and the table below give its figures up to there. Every miss stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition cells (synthesis) | nearest 26,000 with `WINDOWS` in 4 to 16 | 34,953 at `WINDOWS` = 4 | port_route_03, e4e708a (frozen RTL) |
| Top's own cells (synthesis) | 15,000 estimated, 30,000 in the limits | 35,671 (14,682 flops) | top_route_02, e4e708a |
| Macros | 6 per partition, 8 in the top, 56 | 6 and 8, 56 | port_route_03, top_route_02 |
| Header to crossing | at most 8 link cycles | 7 | doc/specification.rst, Budgets |
| Partition setup and hold, every mode, SS and FF, extracted | no negative slack | setup -42.7 ps (29 endpoints from `axi_wready`), output setup -20.4 ps (3 AXI W outputs), hold -7.6 ps (1 endpoint, FF); shift passes | `signoff run` atu_port, port_route_03 after its repair stage, 845090d |
| Partition clock pin slew at the typical corner | at most 60 ps | 87.4 ps worst, 8 of 8,897 pins over | same run |
| Partition routing overflow, router violations, DRC, LVS | none | 0, 0, 0 judged (14,109 markers in 14 rules that stock blocks break too), LVS clean | same run |
| Partition static IR | 1.0% | 0.59% (4.1 mV) | same run |
| Partition utilization | 53% | 53.9% of the 15,888 um2 core | same run |
| Partition power (workload, typical corner) | measured | 63.1 mW, of which 45.3 mW macros (estimates) | same run |
| Partition SLVT share | at most 28% | 0.6% | flow report, port_route_03 |
| Rate switch on the routed partition | no mux output pulse under 450 ps, no TLP lost, duplicated or reordered | shortest mux output pulse 491 ps high, 509 ps low; 18 reads and 18 writes in order (cell delays of the slow-corner SDF; Icarus takes no wire delays) | own rate run, port_route_03 |
| Partition four-state reset and scan flush | no control output unknown; every chain flushes | pass; 4 chains flush | own checks, port_route_03 |
| Top setup and hold | no negative slack | global route, the flow's estimates: setup -212.5 ps (TNS -89,501.8 ps), hold -162.8 ps; the top repairs neither in this pass; its detailed route was stopped in its third pass, and its whole `signoff run` follows in the next session | top_route_02 |
| Whole design, cells after routing | about 223,000 | 419,456 (8 x 46,344 + 48,704) | port_route_03, top_route_02 (global route) |
| fclk through the hierarchy | skew 100 ps, insertion 600 ps | tree stage (estimates): the top's own registers 469 to 608 ps after the port, the partitions' pins 240 to 286 ps and their registers about 197 ps later on average: not met | top_route_02 |
| Top routing, DRC, LVS, static IR (2.0%) | none; 2.0% | global route without overflow; detailed route stopped in its third pass (5,922 violations at 20% of it) | top_route_02 |
| Flat timing across the hierarchy, own tree figures, top's reset simulation and scan flush | no negative slack; the tree figures above | not run yet: they need the top's routed netlist | scripts/flat_timing.tcl, scripts/clock_trees.tcl |
| Bench | every run passes, under 40 s together | 11 of 11 runs of the top's bench pass, 19.2 s of simulation together; the partition's own bench adds one run (0.1 s) | signoff bench at both levels, 502599a |
| `read512_cycles` | at most 34 | 34 | bench run test=read512 |
| `link_beats_pct` | at least 100 | 99 (open) | bench run test=workload |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (19 of 20 by the top's bench alone, which is what a release counts); top 26 of 30 and 19 of 20 | `make test`, 502599a |
| Coverage, lines and branches | 90% | partition 99.3% and 99.4%; top 99.0% and 98.3% | `make test`, 46b198c |

Closed: the specification, interface and review table; the Murphi models; the RTL of both levels, frozen; the
bench and reference model; constraints by mode; the flow from synthesis to GDS at both levels, with scan
stitching, clock trees (a buffer for the mux's enable flops, sclk balanced at the test muxes, macro clock pins
on the register tree, a spine for the partitions' fclk pins at the top), hold repair at the fast corner, a
repair stage on the routed partition, the top's M8 and M9 mesh and its bump feed points, routing and hand-off
views; our own checks, each shown failing on a bad input; coverage in CI.

Open, with the reason in `signoff/pending` and in the run records:
- The top (run top_route_02) was stopped in its third detailed-routing pass by the end of the session; its final
  stage, GDS, its whole `signoff run` and our own checks on it follow from its global-route database.
- The top's fclk tree: the tree builder reaches the top's own registers up to 220 ps apart, which causes most
  of the top's 10,993 hold endpoints (with 4,199 inputs of the write-combining RAMs, which want about 50 ps of
  hold) and much of its setup miss. Setup and hold repair are off at the top in this pass, since neither
  finished in half an hour on those endpoints. The spine to the partitions' fclk pins leaves them 46 ps apart
  against 30.
- The top's handshake logic behind the partitions' AXI outputs takes up to 640 ps where the Budgets allow about
  460 (review finding X14); the partitions' lead on the spine makes up part of it.
- The top's clock pins on the partitions' sclk and cclk pins see up to 365 ps of slew, since the tree builder
  leaves those long nets with few buffers.
- Link ports at the top: the top's sign-off constraints time them from the clock at the top's pin, because
  sign-off's mean arrival counts only a level's own registers, while the budget counts from the partition's
  link registers. The flow counts them from the partition's registers (the mean that its views write), and
  flat timing across the levels is the check that stands in.
- Partition (run port_route_03): setup -42.7 ps on 29 endpoints from `axi_wready`, output setup -20.4 ps on 3
  AXI W outputs, hold -7.6 ps at the fast corner on one endpoint, 2 pins at 323.5 ps of slew against 320, and 8
  clock pins over 60 ps. The repair stage routes the whole level again, so its repairs do not hold on the new
  wires; a stage that reroutes only what it touches is the next step.
- Partition `rtl` check: Yosys's FSM pass recodes the link crossing-reset state machine into unnamed registers,
  so one register cannot be paired (review finding X15).
- The whole design is 419,456 cells against the requirements' 223,000, and the top's own logic is over its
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
- `runs/signoff.csv` is not recorded yet, so the `record` check stays open at both levels.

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
stitching, clock trees, global route, detailed route, final (fill, extraction, SDF, GDS) and the hand-off views
(LEF and one Liberty file a corner). `make all` runs both levels. `NUM_THREADS` (default 8) is pinned because
the tools repeat exactly only at a fixed count. `make signoff` rebuilds every level to GDS and runs `signoff`
and our own checks (`make own-checks`: utilization and channels, SLVT share, tree skew and insertion, flat
timing across the hierarchy, a four-state reset simulation, a scan flush of every chain and the rate switch on
the routed netlist). It takes hours and runs outside CI. `make power-sources` copies the top's bump feed points
into `signoff/atu_top.power.toml`. `make model` runs the Murphi models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros with the LEF pin names |
| `tb/` | the top-level testbench and the reference model |
| `model/` | Murphi models of the ordering protocol and the read pipeline |
| `doc/` | specification, interface and review table |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the settings of each level |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the open items |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `runs/` | the table of runs and the record of each run that decided something |
