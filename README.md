# Silchar-ATU

Silchar-ATU is the inbound address translation block of a multi-host SmartNIC SoC. It takes PCIe memory
requests from eight x4 Gen5 endpoints, matches each 256-byte piece against six BARs and a set of translation
windows, and issues the translated requests as AXI4 transactions to the SoC's NoC, returning read data as
completions. One port partition, `atu_port`, is hardened once and placed eight times (`u_port0` to `u_port7`)
under the top, `atu_top`, which merges the partitions onto two 512-bit NoC ports through write-combining
buffers and serves the register port. The kit is ASAP7. The design runs in three modes on one layout: `gen5`
(link clock 1,000 MHz), `gen4` (500 MHz) and `shift` (scan).

![atu_port placed, run port_place_03](runs/atu_port_place.png)

The picture is the placed partition of run port_place_03 (255 x 51 um strip, link pins on the west edge, the
row of six register-file macros with their pin channels at the link-to-fabric boundary, fabric logic east).

## Status

The design is **not signed off**. It is at its first stage: the whole design is simulated against its
specification and both levels are placed on designed floorplans at the real clocks. Clock trees, routing,
GDS and the full `signoff run` come next; every check that needs them stands in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition cells (synthesis) | nearest 26,000 with `WINDOWS` in 4 to 16 | 34,967 at `WINDOWS` = 4 (34,204 to 36,906 from 4 to 8 windows) | runs/sizing.rst, 3ad3fc3 |
| Top's own cells (synthesis) | 15,000 estimated, 30,000 in the limits | 35,910 (14,682 flops) | runs/sizing.rst, 3ad3fc3 |
| Macros | 6 per partition, 8 in the top, 56 | 6 and 8, 56 | runs/port_place_03.rst |
| Header to crossing | at most 8 link cycles | 7 | doc/specification.rst, Budgets |
| Placed WNS, partition, SS, 5% OCV, 3% uncertainty | within about 5% of 1,000 ps (lclk5) and 909 ps (fclk) | lclk5 +28.1 ps, fclk -1.4 ps (0.15%) | runs/port_place_03.rst, 3ad3fc3 |
| Placed WNS, top | within about 5% of 909 ps (fclk) | fclk +48.2 ps; strip outputs -9.9 ps (1.1%) | runs/top_place_02.rst, 3ad3fc3 |
| Bench | every run passes, under 40 s together | 11 of 11 runs pass, about 21 s of simulation together | signoff bench at both levels, 3ad3fc3 |
| `read512_cycles` | at most 34 | 34 | bench run test=read512, 3ad3fc3 |
| `link_beats_pct` | at least 100 | 99 (open) | bench run test=workload, 3ad3fc3 |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 18 of 20; top 25 of 30 (open) and 16 of 20 | signoff mutants, tb of this commit |
| Coverage, lines and branches | 90% (from RTL freeze) | 99.0% and 98.3% | signoff coverage of atu_top, 3ad3fc3 |
| Partition utilization | 53% at RTL freeze | 60.7% | runs/port_place_03.rst |
| Global-route overflow at placement | none | 0 at both levels | runs/port_place_03.rst, runs/top_place_02.rst |

Closed: the specification, interface and review table; the two Murphi models; the RTL of both levels; the
bench and reference model; constraints by mode; the flow through placement at both levels; timing at
placement within the target at both levels.

Open, with the reason in `signoff/pending` and in the run records:
- Mutants at the top: 25 of 30 caught against 26. The survivors (a register-reset synchronizer stuck, the
  crossing handshake's clear and flush conditions, a test-mux input, a write-buffer read enable, a command
  FIFO empty flag) need directed reset and test-mode cases on the ports that the draw picks.
- `link_beats_pct` is 99 against 100. Transmit loses 1 to 6 cycles in 2,000 on some ports whenever a read's
  fence wait (the previous write's round trip through the top's write combining) sets a new maximum.
- The top's own logic is over the requirements' 15,000-cell estimate and the limits' 30,000 (review finding
  R10), and the partition is over its 26,000 estimate even at the smallest `WINDOWS`.
- The partition strip is at 60.7% utilization. The outline is set at RTL freeze for 53%.
- Clock trees, hold repair, scan stitching, routing, GDS, hand-off views, IR and the whole `signoff run`.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the design off; the project writes no
  copy or wrapper of its checks.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.
- `rumur` (Debian package) for `make model`, which runs outside CI.
- `make`, `python3` with docutils.

## Test command

```
make check
```

`.ci/run` calls it. It checks the documents, runs `signoff run --only lock,design,bench,mutants` at both
levels, places the partition (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), holds the placed partition to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (and shows that script failing on `tests/cases/floorplan_bad_settings.tcl`), and
runs `signoff run --early` on the placed partition and on the top's synthesized netlist.

## Building

`make port` and `make top` run the flow stage by stage into `build/` (one checkpoint a stage; a stage reruns
when the content of its inputs changes). `make all` runs both levels. `NUM_THREADS` (default 8) is pinned
because the tools repeat exactly only at a fixed count. `make model` runs the Murphi models.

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
