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
all) in a row along a strip of about 998 by 211 um.

![Routed bp_engine, run engine_route_1](runs/bp_engine_final.png)

The design is **not signed off**. The engine has been taken to GDS and has
passed sign-off's timing, layout and deck checks except the two listed below;
the top is placed but not yet routed.

## Status

The targets of the specification against the measured results are given in
the following table. Each figure names its run (records in `runs/`) and the
commit whose sources made it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Engine setup, slow corner, extracted | >= 0 | +42.5 ps | engine_signoff_1, 51720d3 | met |
| Engine hold, fast corner, extracted | >= 0 | +7.9 ps | engine_signoff_1, 51720d3 | met |
| Engine DRC, LVS, routing | clean | 0 violations | engine_signoff_1, 51720d3 | met |
| Engine static IR drop | 0.75% | 0.749% (estimate) | engine_signoff_1, 51720d3 | met |
| Engine clock slew at TT | 60 ps | 66.4 ps at 3 pins | engine_signoff_1, 51720d3 | open |
| Engine port buffers | every port | 6 ports unbuffered | engine_signoff_1, 51720d3 | open |
| Engine utilization | 53% | 53.0% scan netlist, 56.7% routed | engine_route_1, 51720d3 | see note |
| SLVT share | <= 35% | 6.8% engine, 14.8% top | engine_route_1, top_place_6c | met (flow report) |
| Top placed WNS, slow corner | >= -47 ps | -37.6 ps (scan ports), -0.8 ps functional | top_place_6c, dc532d8 | met at placement |
| Top cells (synthesis) | <= 42,000 | 40,579 | top_place_6c, dc532d8 | met |
| Channels between engines | <= 12 um | 9.612 um | top_place_6c, dc532d8 | met |
| Throughput | >= 995 voxels per engine per kcycle | 1000 | bench `test=workload`, 5599ea2 | met |
| Bench on RTL | every run passes | 10 of 10 runs (14 of 14 items) | `signoff --only bench`, 5599ea2 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90.0% (6 survivors) | `signoff --only mutants`, 5599ea2 | met |
| Tile and result latency | <= 5 cycles | 4 and 4, asserted in the RTL | bench | met |

The engine utilization is 53.0% of the scan netlist and SRAMs over the core
at the floorplan; placement, the clock tree and hold buffers raise it to
56.7%. Figures of later runs replace these rows.

## What is closed and what is open

Closed: the specification, interface and design review tables (`doc/`), the
reference model (`model/`), the RTL of both levels (`rtl/`), the self-checking
top-level testbench (`tb/`), the constraints of both levels in `func` and
`shift` (`constraints/`), the engine flow from synthesis to GDS, and the top
flow through placement (`flow/`). The project's own checks are the four-state
reset simulation, the floorplan and scan check and the scan shift flush
(`checks/`), each shown to fail on a bad input under `tests/cases/`.

Open, each listed with its figure in `signoff/pending`: the top's clock tree,
routing and GDS; flat timing across both levels and the engine port budget
at every placement that rests on it; the engine's port buffers and three
clock pins over the slew limit; an own check of the SLVT share. Coverage,
gate simulation and the equivalence checks have not been run. Six mutants
survive the bench (`runs/excerpts/bp_top_mutants.txt`) and still need better
tests, although both mutant bars are met.

## Tools

The project needs the `signoff` command (the sign-off of every level), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, all used in
place. Python 3 with its standard library runs the reference model.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench on the RTL, engine flow through placement with its checks, early sign-off of both levels, own checks and their bad inputs |
| `make engine-finish` | Engine from RTL to GDS in `build/bp_engine/` |
| `make engine-abstract` | Engine LEF and a timing model per corner |
| `make top-place` | Top through placement in `build/bp_top/` |
| `make checks` / `make checks-bad` | Own checks, and their bad inputs |
| `signoff run signoff/bp_engine.toml` | Sign-off of the engine |

`THREADS` (default 8) sets the thread count of every OpenROAD run. `build/` is
the build folder; stages rerun when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, command list and tile-bus formats
- `doc/design_review.rst`: the findings of the plan review and the tests that cover them
- `doc/integration.rst`: notes for chip integration, including the west-edge pin order
- `runs/runs.rst`: the table of runs and their records
