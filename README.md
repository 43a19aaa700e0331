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

![Finished bp_top with its six engines as abstracts, run top_route_6 (written by the finish stage, flow/top/7_finish.tcl)](runs/bp_top_final.png)

The engine is **signed off**: its whole sign-off run is SIGNOFF PASS (run
engine_signoff_6 of commit f02ad7b, on the engine rebuilt by make in run
engine_route_4).
The top is **not signed off**. Its RTL registers every engine scan chain
in each column it passes and sends the far engines' tile bus and results
through a mid-strip station. Run top_route_6 took it to GDS (commit
a144c5f): the ECO stage repaired setup and hold on the extracted route
with 2,454 hold buffers, and its second detailed route ended its bounded
passes with 1,515 router markers. Its sign-off run top_signoff_2 was ended
with its machine before four of its checks had finished, so it has no
verdict; of the checks that finished, `slack` (setup -5.5 ps at one
endpoint, hold -34.3 ps at 98 endpoints at the fast corner),
`electrical` (6 slew pins), `clocks`, `lvs` and `routing` (2 `clk_cfg`
nets left unrouted by the ECO stage, fixed in the flow by commit 7d0a65e,
and 1 M3 spacing) and `parasitics` (the same 2 nets) are open, and the
rest passed, IR drop among them. Each miss is listed in `signoff/pending`.
The build folder of that run was lost with its machine, so both levels
were built again by make (run top_route_7): the engine repeated its
signed-off layout exactly, and the top's route stage now mends hold on
global routes before the detailed route, which took fast-corner hold from
-47.4 to -4.7 ps and slow-corner hold from -43.4 to -19.3 ps with 8,253
delay buffers, leaving 136 endpoints with little setup to the ECO stage. Its detailed
route ended its bounded passes with 224 violations (25 without the mend
in run top_route_5), 202 of them at the south-west corner among the hold
buffers of the `m_axi_rdata` inputs. On the extracted route the ECO
stage found setup -96.9 ps on those input paths and hold at 145
endpoints (1,448 in run top_route_6), repaired them with 41 resized cells
and 281 hold buffers on estimates, and was routing the changes when these
figures were written. Release 1.0 has not been made, and the design as a
whole is not signed off.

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
| Top sign-off, every check | PASS | no verdict: ended before `drc`, `levels`, `goals` and `faults` finished; 6 checks open or failed of those that finished | top_signoff_2, a144c5f | open |
| Top setup, sign-off | >= 0 | -5.5 ps at 1 endpoint (`collector.vox_hold` to engine 5), slow corner (was -289.3 ps in top_signoff_1) | top_signoff_2, a144c5f | open |
| Top hold, sign-off | >= 0 | -0.4 ps slow (1 endpoint), -16.9 ps typical (83), -34.3 ps fast (98) on scan hops (was -82.7 and -47.9 ps) | top_signoff_2, a144c5f | open |
| Top setup, slow corner, global route | >= 0 | -10.9 ps before repair, +10.1 ps after it, -4.0 ps at 1 endpoint after the hold mend (-310.2 and -233.3 ps in top_route_3) | top_route_7, 2195403 | open |
| Top hold, global route | >= 0 | fast -47.4 ps before the mend, -4.7 ps after it; slow -43.4 and -19.3 ps; 136 endpoints with under 100 ps of setup left to the ECO stage | top_route_7, 2195403 | open |
| Top global route overflow | 0 | 0 gcells, with the west block at 47.2% after the mend | top_route_7, 2195403 | met |
| Top detailed routing, router markers | 0 violations | 224 after the route stage with the hold mend, 202 of them at the south-west corner (25 without the mend in top_route_5; 1,515 after the ECO stage's second route in top_route_6) | top_route_7, 2195403 | open |
| Top electrical (slew, capacitance) | within limits | 6 slew pins at the slow corner (worst 361.4 ps against 320), no capacitance miss (was 66 and 1) | top_signoff_2, a144c5f | open |
| Top DRC (deck, 440 sampled windows) | clean | pass (earlier RTL); not finished in top_signoff_2 | top_signoff_1, 343e33b | open |
| Top LVS and routing check | clean | 2 open `clk_cfg` nets and 1 M3 spacing, no short (was 2 shorts, 18 markers, 12 rail shorts) | top_signoff_2, a144c5f | open |
| Top static IR drop | 2.25% | passed its limits (was VSS 3.56% on the rail that shorted) | top_signoff_2, a144c5f | met |
| Top clocks (port skew, clock slew) | 46.9 ps, 60 ps typical | 49.7 ps at 1 of 678 port registers; 76.9 ps on 1 pin | top_signoff_2, a144c5f | open |
| Top clock insertion, slow corner | under a period | about 1,050 ps in every region | top_route_4, 0c78e49 | open |
| Top `clk_cfg` against the west block | 30 ps, slow and fast | +37.5 and +56.7 ps on the finish stage's extraction, after the ECO trim to -8.2 and +16.1 ps was routed again | top_route_6, a144c5f | open |
| Top cells (synthesis) | <= 42,000 | 41,881 | top_route_4, 0c78e49 | met |
| Channels between engines | <= 12 um | 9.61 um, no cell | `check-floorplan-top`, top_route_4 placement | met |
| Scan stages under each engine, station fence | as in the interface | 48 to 8 stages by column, 340 station cells in the fence | `check-floorplan-top`, top_route_4 placement | met |
| Flat timing, both levels | >= 0 | func setup -309.4 ps slow, hold -82.7 ps slow and -47.9 ps fast (earlier RTL) | `check-flat-timing`, engine_signoff_3 and top_signoff_1 | open |
| Engine port budget at every placement | 300 ps in and out (func), 2.5 ns (shift) | engine 0 inputs only (earlier RTL, scan ports unregistered) | `check-flat-timing`, engine_signoff_3 and top_signoff_1 | open |
| Scan chains flushed | every chain | engine 4 of 4; top 32 of 32 through the column stages | `check-scan-shift`, `check-scan-shift-top` on the top_route_4 placement | met |
| Throughput | >= 995 voxels per engine per kcycle | 1000 | bench `test=workload`, 0c78e49 | met |
| Bench on RTL | every run passes | top: 10 of 10 runs; engine: 13 of 13 with the engine bench's 3 | `signoff --only bench`, f02ad7b; engine_signoff_6 | met |
| Coverage, lines and branches | 90% | 100% and 100%, top; engine passed | `signoff --only coverage`, 6c6bb4b; engine_signoff_4 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3%, 90% (four survivors); engine 100%, 95% (one survivor) | `make ci`, a033b9a; engine_signoff_6 | met |
| Tile and result latency | <= 5 cycles | 4 near, 5 far, checked exactly for every engine | `check-latency`, 0f5b14c | met |
| CI time | about 20 minutes | 1,031 s (CI PASS) on a clean checkout with an empty HOME, while the engine's detailed route shared the machine (931 s at a033b9a) | `.ci/run`, 1c1864b | met |

The sign-off power of one engine is 73.0 mW (run engine_signoff_4), and
that of the whole strip 480.05 mW (run top_signoff_1, on the earlier top
RTL, with each engine counted at the 76.16 mW of run engine_signoff_3).
Both come from the activity of the testbench's runs without cell delays,
so glitch power is left out. The SRAMs' power is only what their
typical-only view and the specification's 3 mW state, so power and IR drop
are estimates.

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
of the changed RTL went to GDS in run top_route_6, and its sign-off run
top_signoff_2 found setup, hold, slew, clock, open-net and one spacing
misses; flat timing and the engine port budget have not run on it, so
their rows still hold the figures of the earlier RTL. The tree stage's
hold margin of 5 ps on placement estimates left 1,448 endpoints for the
ECO stage after routing, and its 2,454 hold buffers made the ECO's route
a second detailed route of the whole top that ended with 1,515 markers
and moved hold and `clk_cfg` again (`runs/top_route_6.rst`). The route
stage now mends hold on global routes before the detailed route
(`runs/top_route_7.rst`); its detailed route left 224 violations, and
its ECO stage and sign-off run are still to come. The clock
insertion is about 1,050 ps at the slow corner in every region, set by the
corridor trunk's delay to engine 5, and shortening the trunk has not been
tried. Four top mutants and one engine mutant survive. For the top's the
record names why no input at the top reaches a difference
(`runs/excerpts/bp_top_mutants.txt`). The engine's (91, its reset pin stuck
inactive in the reset of view lane 0) changes no engine output under a
reset of two cycles or more, and the top holds the engine's reset for at
least 15 (`runs/engine_route_4.rst`, section 4). A fifth top survivor of an
earlier draw (18, a return stage of an engine chain stuck at 1) is caught
by the bench since commit f02ad7b (`make ci` of commit a033b9a). Release
1.0 and the hand-off views of the top wait for a signed-off top.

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
| `make top-finish` | Top from RTL to GDS in `build/bp_top/`, ECO stage included (runs top_route_4 to top_route_7 with `THREADS=14` from the clock tree on); a rerun restarts the detailed route from the saved global route when that stage's inputs are unchanged |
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
