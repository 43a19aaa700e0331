<!-- ======================================================================= -->
<!-- README.md    Baroque-BP block overview and status                        -->
<!-- ======================================================================= -->

# Baroque-BP

Baroque-BP is the outlier-rejecting backprojector of a breast tomosynthesis
reconstruction chip, implemented in ASAP7 at 1.0667 GHz. Each engine makes one
voxel a cycle from nine filtered views: it interpolates two neighbouring
samples of each view from its own SRAM, ranks the nine samples, drops `TRIM`
at each end and divides out the weighted mean. The top level `bp_top` holds
the tile loader (AXI4 read master), the result collector (AXI4 write master),
the AXI4-Lite register file and the tap registers of the tile bus, and places
`NUM_ENGINES` = 6 hardened engines `bp_engine` (nine 256x64 SRAMs each, 54 in
all) in a row along a strip of 997.8 by 211.4 um.

![Routed bp_engine, run engine_route_3](runs/bp_engine_final.png)

![Finished bp_top with its six engines as abstracts, run top_route_3](runs/bp_top_final.png)

The engine is **signed off**: its whole sign-off run is SIGNOFF PASS (run
engine_signoff_3). The top is **not signed off**. Its layout pass without
timing repair reached GDS (run top_route_3): detailed routing was bounded
to seven passes and left 19 violations, and setup on the extracted top is
-276.8 ps at the slow corner and hold -47.5 ps at the fast one. Its whole
sign-off run (top_signoff_1) is SIGNOFF FAIL with 23 checks passed and
six failed (slack, electrical, clocks, IR drop, LVS shorts and routing),
each listed in `signoff/pending`, and flat timing of both levels has run.

## Status

The RTL is frozen at commit 5599ea2 (`doc/specification.rst`, section 8.6):
the engine outline is 142.45 by 179.28 um at 53% utilization, and the strip
997.8 by 211.41 um. The targets of the specification against the measured
results are given in the following table. Each figure names its run
(records in `runs/`) and the commit whose sources made it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Engine sign-off, every check | PASS | SIGNOFF PASS, 27 passed | engine_signoff_3, a00f01b | met |
| Engine setup, slow corner, extracted | >= 0 | +20.9 ps | engine_signoff_3, a00f01b | met |
| Engine hold, fast corner, extracted | >= 0 | +12.2 ps | engine_signoff_3, a00f01b | met |
| Engine DRC, LVS, routing, electrical, clocks | clean | pass | engine_signoff_3, a00f01b | met |
| Engine static IR drop | 0.75% | 0.446% VDD, 0.538% VSS (estimate) | engine_signoff_3, a00f01b | met |
| Engine utilization at RTL freeze | 53% | 52.99% with scan twins, 56.7% routed | engine_route_3, a00f01b | met |
| SLVT share | <= 35% | 6.8% engine routed, 9.2% top placed | `check-vt-share`, engine_route_3 and top_route_1 | met |
| Top sign-off, every check | PASS | SIGNOFF FAIL, 23 passed, 6 failed | top_signoff_1, 343e33b | open |
| Top setup and hold, sign-off | >= 0 | setup -289.3 ps (`scan_out[21]`), hold -82.7 ps slow, -47.9 ps fast | top_signoff_1, 343e33b | open |
| Top DRC (deck, 440 sampled windows) | clean | pass | top_signoff_1, 343e33b | met |
| Top LVS and routing | clean | 2 supply shorts; 18 router markers and 12 VSS rail shorts at the engines' south edge | top_signoff_1, 343e33b | open |
| Top detailed routing | 0 violations | 19 (M2 and M3) after 7 passes | top_route_3, bda019d | open |
| Top setup, slow corner, extracted (flow) | >= 0 | -276.8 ps (`scan_out[21]` in `func`), -132.3 ps register to register (tile bus to engine 5) | top_route_3, bda019d | open |
| Top hold, extracted (flow) | >= 0 | -76.0 ps slow (`scan_in[28]`), -47.5 ps fast | top_route_3, bda019d | open |
| Top clock, engine taps against the west block, extracted | balanced | -13.4 to +2.4 ps slow, +7.9 to +19.2 ps fast | top_route_3, bda019d | met |
| Top `clk_cfg` against the west block | 30 ps, slow and fast | -15.3 ps and +23.0 ps, routed and extracted | top_route_3, bda019d | met |
| Top setup, slow corner, global route | >= 0 | -233.3 ps (tile bus to engine 5) | top_route_3, bda019d | open |
| Top hold, fast corner, global route | >= 0 | -46.8 ps | top_route_3, bda019d | open |
| Top static IR drop | 2.25% | VSS 3.56%, VDD passed | top_signoff_1, 343e33b | open |
| Top cells (synthesis) | <= 42,000 | 40,579 | top_route_1, b6e6218 | met |
| Channels between engines | <= 12 um | 9.61 um, no cell | `check-floorplan-top`, b6e6218 | met |
| Flat timing, both levels | >= 0 | func setup -309.4 ps slow, hold -82.7 ps slow and -47.9 ps fast | `check-flat-timing`, engine_signoff_3 and top_signoff_1 | open |
| Engine port budget at every placement | 300 ps in and out | engine 0 inputs only; up to 901.2 ps in and 946.8 ps out (engine 5) | `check-flat-timing`, engine_signoff_3 and top_signoff_1 | open |
| Scan chains flushed | every chain | engine 4 of 4, top 32 of 32 | `check-scan-shift`, `check-scan-shift-top` | met |
| Throughput | >= 995 voxels per engine per kcycle | 1000 | bench `test=workload`, a00f01b | met |
| Bench on RTL | every run passes | 10 of 10 runs (14 of 14 items) | engine_signoff_3, a00f01b | met |
| Coverage, lines and branches | 90% | 100% and 100%, both levels | `signoff --only coverage`, f5af542 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3%, 90%; engine 100%, 85% | `signoff --only mutants`, f5af542 | met |
| Tile and result latency | <= 5 cycles | 4 and 4, asserted in the RTL | bench | met |

Power and IR drop rest on the SRAM's typical-only view and its 3 mW from the
specification, so they are estimates.

## What is closed and what is open

Closed: the specification, interface and design review tables (`doc/`), the
reference model (`model/`), the frozen RTL of both levels (`rtl/`), the
self-checking top-level testbench (`tb/`), the constraints of both levels in
`func` and `shift` (`constraints/`), the engine flow from synthesis to GDS
with its ECO stage, the top flow from synthesis to GDS (run top_route_3,
a layout pass: its ECO stage is written and has not run), and the engine's
hand-off views (LEF and a Liberty view per corner, each written in a session
of its own from the finished engine). The project's own checks are the
four-state reset simulation, the floorplan and scan check of both levels,
the scan shift flush of both levels, the SLVT share, and flat timing with
the engine port budget at every placement (`checks/`), each shown to fail
on a bad input under `tests/cases/`.

Open, each listed with its figure and cause in `signoff/pending`: the
top's timing, where the tile bus to the far engines misses setup by
132 ps on extracted parasitics, the scan ports of the far engines miss
their functional-mode budget, and hold misses by up to 76 ps, since the
layout pass ran without timing repair; the 19 detailed-routing violations
left after the bounded route and the VSS rail that shorts to each
engine's M2 obstruction at its south edge, where the VSS drop is worst;
and the engine port budget, which the unregistered scan ports across the
strip break. The top's own
floorplan and scan checks pass, and its 32 chains flush.

## Tools

The project needs the `signoff` command (the sign-off of every level), Yosys
with `read_slang`, OpenROAD with OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, all used in place. Python 3 with its standard
library runs the reference model, and `tclsh` the flat timing summary.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, engine flow through placement with its checks, early sign-off of both levels, own checks and their bad inputs |
| `make signoff` | Both levels from the sources to GDS, the sign-off command on each, and every own check with its bad input (hours) |
| `make engine-finish` | Engine from RTL to GDS in `build/bp_engine/`, ECO stage included |
| `make engine-abstract` | Engine LEF and a timing model per corner from the finished engine |
| `make top-finish` | Top from RTL to GDS in `build/bp_top/` (not yet run by make from the sources to the end: run top_route_3 ran its route and finish stages alone) |
| `make checks` / `make checks-bad` | Own checks on the placed engine, and their bad inputs |
| `make check-flat-timing` | Flat timing of both levels from their sign-off runs |

`THREADS` (default 8) sets the thread count of every OpenROAD run. `build/` is
the build folder; stages rerun when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the RTL freeze
- `doc/interface.rst`: ports, registers, command list and tile-bus formats
- `doc/design_review.rst`: the findings of the plan review and the tests that cover them
- `doc/integration.rst`: notes for chip integration, including the west-edge pin order
- `runs/runs.rst`: the table of runs and their records
