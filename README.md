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

![Routed bp_engine, run engine_route_4](runs/bp_engine_final.png)

![Finished bp_top with its six engines as abstracts, run top_route_9 attempt b (written by the finish stage, flow/top/7_finish.tcl)](runs/bp_top_final.png)

The engine is **signed off**: its whole sign-off run is SIGNOFF PASS (run
engine_signoff_6 of commit f02ad7b, on the engine rebuilt by make in run
engine_route_4), and its release run `signoff run --release` on the same
layout, rebuilt exactly by make in run engine_route_5, is SIGNOFF PASS
with 29 checks passed under signoff 1.6d (run engine_release_1,
`runs/excerpts/bp_engine_release.txt`).

The top is **not signed off**. Its RTL registers every engine scan chain
in each column it passes and sends the far engines' tile bus and results
through a mid-strip station. Run top_route_9 (`runs/top_route_9.rst`)
built its ECO, trim and finish stages again by make on the route of run
top_route_7, whose route stage is unchanged. Its attempt b (flow of commit
2f8e6d1) is judged by sign-off run top_signoff_8: SIGNOFF OPEN with 28
checks passed, among them setup (+6.8 ps) and hold (+0.08 ps) at every
corner, routing, LVS, DRC, static IR drop (VDD 1.75%, VSS 1.72%), clocks
(clock slew 49.3 ps, port skew 25.2 ps) and gate-level simulation. One
check is open under its pending row: `electrical`, one pin over the
320 ps slew limit (443.6 ps at `wire13910/A`, a BUFx2 driving a net of
163.5 um). Flat timing across both levels is met in both modes at both
corners, and the engine port budget holds at every copy but two maxima:
engine 5's `tile_data[234]` input (308.2 ps) and engine 1's `vox_valid`
output (329.2 ps). Attempt c, with repeaters on long nets from weak
drivers and SLVT drivers on slow engine inputs (commits 9080abd and
a53c9af), was stopped unfinished in its ECO stage's detailed route. Release 1.0
is still the layout of run top_route_8 (commit 4416603), whose hand-off
views are built, with every miss listed below and in `signoff/pending`.

## Status

The RTL of the engine is frozen at commit 5599ea2, and the top's RTL
changed once since, at commit 0f3336d (`doc/specification.rst`, section
8.6): the engine outline is 142.45 by 179.28 um at 53% utilization, and
the strip 997.8 by 211.41 um. The targets of the specification against the
measured results are given in the following table. Each figure names its
run (records in `runs/`) and the commit whose sources made it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Engine sign-off, every check | PASS | SIGNOFF PASS, 28 passed | engine_signoff_6, f02ad7b | met |
| Engine setup, slow corner, extracted | >= 0 | +13.6 ps | engine_signoff_6, f02ad7b | met |
| Engine hold, fast corner, extracted | >= 0 | +4.7 ps | engine_signoff_6, f02ad7b | met |
| Engine DRC, LVS, routing, electrical, clocks | clean | pass | engine_signoff_6, f02ad7b | met |
| Engine die area | <= 25,540 um2 | 25,539 um2 | engine_signoff_6, f02ad7b | met |
| Engine utilization at RTL freeze | 53% | 52.99% with scan twins, 56.7% routed | engine_route_4, 7b76b26 | met |
| SLVT share | <= 35% | 6.8% engine routed, 9.2% top placed | `check-vt-share`, engine_route_4 and top_route_1 | met |
| Top sign-off, every check | PASS | SIGNOFF OPEN: 28 checks passed; `electrical` open under its pending row | top_signoff_8, 2f8e6d1 | open |
| Top setup, sign-off | >= 0 | +6.8 ps at the slow corner (-58.0 ps in top_signoff_4, +9.3 ps in top_signoff_7) | top_signoff_8, 2f8e6d1 | met |
| Top hold, sign-off | >= 0 | +0.08 ps at the fast corner, met at every corner | top_signoff_8, 2f8e6d1 | met |
| Top setup, slow corner, global route | >= 0 | -10.9 ps before repair, +10.1 ps after it, -4.0 ps at 1 endpoint after the hold mend (-310.2 and -233.3 ps in top_route_3) | top_route_7, 2195403 | open |
| Top hold, global route | >= 0 | fast -47.4 ps before the mend, -4.7 ps after it; slow -43.4 and -19.3 ps; 136 endpoints with under 100 ps of setup left to the ECO stage | top_route_7, 2195403 | open |
| Top global route overflow | 0 | 0 gcells, with the west block at 47.2% after the mend | top_route_7, 2195403 | met |
| Top detailed routing | 0 violations | sign-off routing check clean; the ECO stage's route left 23 router markers, 22 between a signal or clock wire and a grid pad and one `Recheck` marker, and the trim stage took out those pads | top_signoff_8, 2f8e6d1 | met |
| Top electrical (slew, capacitance) | within limits | 1 slew pin at every corner, `wire13910/A` at 443.6 ps at the slow corner (6 pins, 518.4 ps in top_signoff_7); no capacitance miss | top_signoff_8, 2f8e6d1 | open |
| Top DRC (deck, sampled windows) | clean | pass | top_signoff_8, 2f8e6d1 | met |
| Top LVS and routing check | clean | pass: no short, no open net, no routing rule broken | top_signoff_8, 2f8e6d1 | met |
| Top static IR drop | 2.25% | VDD 1.75%, VSS 1.72% | top_signoff_8, 2f8e6d1 | met |
| Top clocks (port skew, clock slew) | 46.9 ps, 60 ps typical | port skew 25.2 ps; clock slew 49.3 ps, since the ECO stage moved the scan stage 93 um from its leaf buffer to a sibling leaf net | top_signoff_8, 2f8e6d1 | met |
| Top clock insertion, slow corner | under a period | 1,026.5 ps mean, 1,056.9 ps at most (`reports/7_finish.balance`) | top_route_9 attempt b, 2f8e6d1 | open |
| Top `clk_cfg` against the west block | 30 ps, slow and fast | +1.9 and +35.5 ps after the trim stage; hold met on both sides | top_route_9 attempt b, 2f8e6d1 | open |
| Top cells (synthesis) | <= 42,000 | 41,881 | top_route_4, 0c78e49 | met |
| Channels between engines | <= 12 um | 9.61 um, no cell | `check-floorplan-top`, top_route_4 placement | met |
| Scan stages under each engine, station fence | as in the interface | 48 to 8 stages by column, 340 station cells in the fence | `check-floorplan-top`, top_route_4 placement | met |
| Flat timing, both levels | >= 0 | met: func setup +6.8 ps slow, +239.5 ps fast; hold +6.0 ps slow, +0.1 ps fast, in both modes; shift setup +877.0 ps | `check-flat-timing`, engine_release_1 and top_signoff_8 | met |
| Engine port budget at every placement | 300 ps in and out (func), 2.5 ns (shift), minima 0 ps | minima met at every copy (worst +6.7 ps); maxima met but engine 5's `tile_data[234]` input (308.2 ps, 1 of 276 pins; 8 up to 359.1 ps in top_signoff_7) and engine 1's `vox_valid` output (329.2 ps) | `check-flat-timing`, engine_release_1 and top_signoff_8 | open |
| Scan chains flushed | every chain | engine 4 of 4; top 32 of 32 through the column stages | `check-scan-shift`, `check-scan-shift-top` on the top_route_4 placement | met |
| Throughput | >= 995 voxels per engine per kcycle | 1000 | bench `test=workload`, 0c78e49 | met |
| Bench on RTL | every run passes | top: 10 of 10 runs; engine: 13 of 13 with the engine bench's 3 | `signoff --only bench`, f02ad7b; engine_signoff_6 | met |
| Coverage, lines and branches | 90% | 100% and 100%, top; engine passed | `signoff --only coverage`, 6c6bb4b; engine_signoff_4 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3%, 90% (four survivors); engine 100%, 95% (one survivor) | `make ci`, a033b9a; engine_signoff_6 | met |
| Tile and result latency | <= 5 cycles | 4 near, 5 far, checked exactly for every engine | `check-latency`, 0f5b14c | met |
| CI time | about 20 minutes | 654 s (CI PASS) on a clean checkout of 2f8e6d1 with an empty HOME, beside the top's ECO stage (496 s at 9d9f508 with the machine otherwise idle) | `.ci/run`, 2f8e6d1 | met |

The sign-off power of one engine is 73.0 mW (run engine_release_1), and
that of the whole strip 460.2 mW (run top_signoff_8, with each engine
counted at its own run's 73.02 mW). Both come from the activity of the
testbench's runs without cell delays, so glitch power is left out. The
SRAMs' power is only what their typical-only view and the specification's
3 mW state, so power and IR drop are estimates.

## Release 1.0

Release 1.0 is the layout that commit 4416603 builds by make: the engine
of run engine_route_5 (the signed-off engine_route_4 layout, repeated
exactly) and the top of run top_route_8, with the hand-off views that
`make handoff` writes from them (GDS, LEF, Liberty of each corner, each
from a session with that corner alone, netlist, SPEF and the SDC of each
mode, for both levels, and the west-edge pin table; built again from
this layout). Its sign-off runs are engine_release_1 (`signoff run
--release`, SIGNOFF PASS) and top_signoff_7 (SIGNOFF OPEN). **The top is
not signed off**: it goes out with these misses, each in
`signoff/pending` with its cause:

- 6 pins over the 320 ps slew limit at the slow corner on two nets of
  about 190 um between the west block and the corridor (worst 518.4 ps),
  and engine 5's tile inputs arriving up to 359.1 ps after its clock
  against the 300 ps engine budget on 8 of its 276 tile pins;
- engine 1's `vox_valid` output taking 310.4 ps of the 300 ps engine
  budget on the top's side;
- clock slew 70.2 ps against 60 ps at the typical corner on one scan
  stage under engine 3;
- the `clk_cfg` registers clocked 37.0 ps after the west block's at the
  fast corner against the floorplan's 30 ps (hold is met on both sides).

The later top of run top_route_9 attempt b (sign-off run top_signoff_8)
closes the clock slew and all but one slew pin, but its hand-off views
have not been built, so it is not the release.

## What is closed and what is open

Closed: the specification, interface and design review tables (`doc/`), the
reference model (`model/`), the RTL of both levels (`rtl/`), the
self-checking top-level testbench (`tb/`) with its reset coverage table
(specification, section 12.2), the constraints of both levels in `func`
and `shift` (`constraints/`), the engine flow from synthesis to GDS with
its ECO stage, which rebuilt the signed-off engine from the sources, and
the engine's hand-off views (LEF and a Liberty view per corner, each
written in a session of its own from the finished engine). The project's
own checks are the four-state reset simulation, the latency monitor with
its bad RTL copies, the floorplan and scan check of both levels (scan
stages and station fence included), the scan shift flush of both levels,
the SLVT share, and flat timing with the engine port budget at every
placement, functional and scan pins apart (`checks/`), each shown to fail
on a bad input under `tests/cases/`.

Open, each listed with its figure and cause in `signoff/pending`: the top
of run top_route_9 attempt b fails its sign-off on slew at one net (run
top_signoff_8), a BUFx2 driving 163.5 um, under the ECO stage's 170 um
reach for repeaters; the stage now gives nets from drivers of x2 or less
a repeater from 140 um on (commit 9080abd). The engine port budget misses
its maximum at engine 5's `tile_data[234]` (308.2 ps; the trim stage now
makes the drivers of slow engine inputs SLVT, commit a53c9af) and at
engine 1's `vox_valid` output (329.2 ps), which the ECO stage's buffer
midway made worse under flat timing's measure; that buffer is to come out
(`runs/top_route_9.rst`, section 5). The
clock insertion is about 1,030 ps at the slow corner in every region, set
by the corridor trunk's delay to engine 5, and shortening the trunk has
not been
tried. Four top mutants and one engine mutant survive (run
engine_signoff_6). The engine's release run engine_release_1 drew three
survivors, 90, 91 and 105, because at a release only the design's own
bench counts, and for the engine that is the top's bench, which reaches
the engine only through its taps. The engine bench catches 90 (test
`bus`) and 105 (test `write`) in the same draw (run engine_mutants_1,
`runs/excerpts/bp_engine_mutants_1.txt`). For the top's the
record names why no input at the top reaches a difference
(`runs/excerpts/bp_top_mutants.txt`). The engine's 91 (`reset_n_pin`
stuck at 1 in `!reset_n_pin`; Yosys names the engine's one reset net
after view lane 0's reset input) reaches only the row control's post-stage
enable and its load flag, and differs from the design only in a reset
cycle: the next reset edge overwrites the flag, and in a one-cycle reset
no voxel is in flight and `vox_data` is 0, so no engine output changes.
The top holds the engine's reset for at least 15 cycles
(`runs/engine_route_4.rst`, section 4). A fifth top survivor of an
earlier draw (18, a return stage of an engine chain stuck at 1) is caught
by the bench since commit f02ad7b (`make ci` of commit a033b9a). The
hand-off views of both levels were built by `make handoff` from the
layouts of runs engine_route_5 and top_route_8.

Known weaknesses of the tests:

- The engine testbench catches engine mutant 90 only by driving random
  tile fields in cycles without `tile_valid`. The interface qualifies
  every field by `tile_valid` and does not say that the fields hold, but
  the top's taps do hold them.
- The `reset_sweep` run cannot see a `WR_ERR` flag that the main reset
  fails to clear, since the flag is set at the edge of its B handshake
  and the bench's memory drops responses once `rst_n` falls. An `RD_ERR`
  flag set a cycle late passes too, as the specification gives no time
  for it.
- The RTL's own assertions, guarded by the registered reset, fire before
  the reset acts when the engine testbench is built with them and starts
  from a random state. The sign-off's bench builds leave assertions out,
  so no check runs them from a random start.

## Tools

The project needs the `signoff` command (the sign-off of every level), Yosys
with `read_slang`, OpenROAD with OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, all used in place. Python 3 with its standard
library runs the reference model, and `tclsh` the flat timing summary.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of the top on the RTL, the engine's bench and coverage with its own testbench, engine flow through placement with its checks, early sign-off of both levels, own checks and their bad inputs (about 20 minutes) |
| `make signoff` | Both levels from the sources to GDS, the sign-off command on each, and every own check with its bad input (hours) |
| `make engine-finish` | Engine from RTL to GDS in `build/bp_engine/`, ECO stage included |
| `make engine-abstract` | Engine LEF and a timing model per corner from the finished engine |
| `make top-finish` | Top from RTL to GDS in `build/bp_top/`, ECO and trim stages included (runs top_route_4 to top_route_8 with `THREADS=14` from the clock tree or the ECO stage on); a rerun restarts the detailed route from the saved global route when that stage's inputs are unchanged |
| `make handoff` | Hand-off views of both levels from their finished databases |
| `make check-latency` | Latency monitor on every bench run and on five bad RTL copies |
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
