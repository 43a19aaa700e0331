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

![Routed bp_engine, run engine_route_6 (written by the finish stage, flow/7_finish.tcl)](runs/bp_engine_final.png)

![Finished bp_top with its six engines as abstracts, run top_route_10 after its tune stage (written by the finish stage, flow/top/7_finish.tcl)](runs/bp_top_final.png)

**The design is not signed off at these sources.** The requirements
call it signed off when one `make signoff` from a clean checkout rebuilds
both levels to GDS, gives SIGNOFF PASS at each level and passes every own
check; at these sources that has not yet completed (row
`project:make_signoff` in `signoff/pending`). The last finished layout of
these sources' top is that of run top_route_10 (sources of commit
1019895, with the engine of run engine_route_6), and its sign-off run
top_signoff_13 is SIGNOFF PASS with 29 checks passed; make built that
layout stage by stage in one build folder across several commits, not in
one `make signoff` from a clean checkout. The layouts of releases 1.0 and
1.1 (commit 9db73bb) passed sign-off in `make signoff` on a clean
checkout whose `build/` was linked to the build folder that held them
(run make_signoff_3), so no stage was rebuilt there either.

The engine passed sign-off on builds from an empty folder. Its sources
and flow are unchanged since its RTL freeze, and make builds one of two
layouts from them at the same thread count, depending on the machine.
On this machine (run engine_route_8, `runs/top_route_12.rst`, section 2)
it is the layout of run engine_route_6, and the whole sign-off run
engine_signoff_9 (sources of commit 77009b2) is SIGNOFF PASS with 28
checks passed, setup +20.9 ps, hold +12.2 ps and 73.0 mW
(`runs/excerpts/bp_engine_signoff_9.txt`). On the last machine (run
engine_route_7, `runs/top_route_11.rst`, section 2) it was the layout of
releases 1.0 and 1.1, signed off in run engine_signoff_8 (sources of
commit e7a46c8, SIGNOFF PASS, 28 passed, setup +13.6 ps, hold +4.7 ps).

On commit 5996dc8, `make signoff` from a clean checkout stopped at the
top's mend stage, which named the one register it mended, and that
register was not far from its leaf buffer in the layout built there;
neither level was signed off, since `make signoff` signed off only after
both layouts were built. Commit e7a46c8 has the mend stage choose far
registers by their clock slew at the typical corner, read on the trim
stage's extraction, and `make signoff` sign off each level as soon as
its layout is built. Run top_route_11 (`runs/top_route_11.rst`) rebuilt
both levels from an empty build folder with it. The engine came out as
the released layout and passed sign-off (engine_signoff_8, above). The
top's route is a new one (155 router markers after the detailed route,
against 183 in run top_route_10); on it the mend stage's selection finds
14 far registers, none over its 54 ps, and `loader.read_data[66]` is not
among them. That run was stopped in the ECO stage's detailed route, and
its build folder did not outlast the machine, so the trim, mend, tune
and finish stages, the top's sign-off and the own checks have not run on
a top that these sources built from clean. Run top_route_12
(`runs/top_route_12.rst`) built both levels again by make from an empty
build folder at the flow sources of commit 77009b2, on another machine.
Its top came through the tree, route, ECO and trim stages (34 router
markers after the ECO stage; setup +7.3 ps, hold +3.1 ps on the ECO
stage's extraction), and its mend stage found by query the two far
registers over 54 ps on this layout and gave each a clock buffer
(`loader.read_data[66]` reads 29.4 ps here). The run was stopped in the
mend stage's detailed route, since the session's time was spent; the
tune and finish stages, the top's sign-off and the own checks have not
run on this top, so `make signoff` has still not been shown to complete
on these sources, and the top's figures below are those of run
top_route_10.

The top's RTL and constraints changed at commit 2f414bb: the register
file takes `RUNNING` and its refusals from the same sample of the main
domain as `DONE` and `MAIN_BUSY`, so that no read of `STATUS` returns
`DONE` with `RUNNING` (testbench run `status_poll`), and both mode SDCs
time every transfer between `clk` and `clk_cfg` across a port offset of
-20 to +20 ps (integration notes, section 3). The last finished top of
these sources passed sign-off: the whole sign-off run top_signoff_13 (`signoff run
signoff/bp_top.toml --record`, commit 1019895) is SIGNOFF PASS with 29
checks passed on the top that make built in run top_route_10, with its
ECO, trim, mend and tune stages (`runs/top_route_10.rst`,
`runs/excerpts/bp_top_signoff_13.txt`), and the engine of run
engine_route_6 (sign-off run engine_signoff_7). Setup is met by +1.2 ps
and hold by +2.95 ps at the worst corners with the offset range in both
mode SDCs, static drop is 1.60% (VDD) and 1.69% (VSS), clock slew
45.9 ps and port skew 38.4 ps, and power 460.1 mW. The `clk_cfg`
registers are clocked -3.2 ps (slow) and +24.1 ps (fast) from the west
block's (`reports/7_finish.balance`), within the specification's 30 ps:
the tune stage (`flow/top/6_tune.tcl`) sets the `clk_cfg` chain again
on the extracted wires, and makes the top's cells on the paths of the
engine pins nearest their maximum SLVT. Flat timing
across both levels is met in both modes at both corners (func setup
+1.2 ps, hold +2.9 ps fast), the engine port budget holds at every copy
(`runs/excerpts/bp_top_flat_timing_13.txt`), and `make -k
signoff-checks` passes every own check and catches each bad input (run
signoff_checks_13, `runs/excerpts/signoff_checks_13.txt`). These runs
read the build that make made stage by stage in one build folder (the
tune stage's later comment change rebuilt the same layout, section 17 of
the record);
`make signoff` from a clean checkout, which rebuilds both levels, did not
complete on these sources (above). `make handoff` has written the
hand-off views of this top and engine. This layout is not a release.
The figures in the rest of this section are of the sources of commit
9db73bb, releases 1.0 and 1.1, which have neither change.

The top of commit 9db73bb passed sign-off: its whole sign-off run top_signoff_10
(`signoff run signoff/bp_top.toml --record`, commit 9db73bb) is SIGNOFF
PASS with 29 checks passed, on the top that make built in run
top_route_9 attempt e (`runs/top_route_9.rst`, sections 14 and 15). Its
RTL registers every engine scan chain in each column it passes and sends
the far engines' tile bus and results through a mid-strip station. Setup
is met by +5.6 ps and hold by +3.07 ps at the worst corners, with no
slew pin over the limit, static IR drop of 1.75% (VDD) and 1.72% (VSS),
clean routing, LVS and DRC, and 460.3 mW. `make signoff` on a clean
checkout of commit 1467a17 gives SIGNOFF PASS for both levels and passes
every own check with each bad input caught (run make_signoff_3,
`runs/excerpts/make_signoff_3.txt`; the checkout's `build/` was linked
to the existing build folder, so no stage was redone). Flat timing
across both levels is met in both modes at both corners, and the engine
port budget holds at every copy (`runs/excerpts/bp_top_flat_timing_10.txt`).
Its release run top_release_2 (`signoff run --release`) is SIGNOFF PASS
with 30 checks passed, and this layout is release 1.1 (section Release
1.1 below). Attempt e differs from attempt d, the layout of release 1.0,
only in cell flavours: the trim stage's hold step now keeps 3 ps at both
corners, where attempt d signed off with 0.04 ps at the fast corner (run
top_signoff_9, release run top_release_1, `make signoff` run
make_signoff_1 on commit 764c110).

## Status

The RTL of the engine is frozen at commit 5599ea2, and the top's RTL
changed once since, at commit 0f3336d (`doc/specification.rst`, section
8.6): the engine outline is 142.45 by 179.28 um at 53% utilization, and
the strip 997.8 by 211.41 um. The targets of the specification against the
measured results are given in the following table. Each figure names its
run (records in `runs/`) and the commit whose sources made it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Engine sign-off, every check | PASS | SIGNOFF PASS, 28 passed, on each layout make builds: that of runs engine_route_6 and engine_route_8 (engine_signoff_9, 77009b2; engine_signoff_7, 69d9535) and that of releases 1.0 and 1.1 (engine_route_7, engine_signoff_8, e7a46c8) | engine_signoff_9, 77009b2; engine_signoff_8, e7a46c8 | met |
| Engine setup, slow corner, extracted | >= 0 | +20.9 ps (engine_route_6 layout); +13.6 ps (released layout, engine_signoff_8) | engine_signoff_9, 77009b2 | met |
| Engine hold, fast corner, extracted | >= 0 | +12.2 ps (engine_route_6 layout); +4.7 ps (released layout, engine_signoff_8) | engine_signoff_9, 77009b2 | met |
| Engine DRC, LVS, routing, electrical, clocks | clean | pass; IR 0.43% (VDD) and 0.54% (VSS) of 0.75%, clock slew 45.4 ps, port skew 25.0 ps (45.8 and 24.5 ps in engine_signoff_8) | engine_signoff_9, 77009b2 | met |
| Engine die area | <= 25,540 um2 | 25,539 um2 | engine_signoff_8, e7a46c8 | met |
| Engine utilization at RTL freeze | 53% | 52.99% with scan twins, 56.7% routed | engine_route_4, 7b76b26 | met |
| SLVT share | <= 35% | 6.8% engine routed, 9.2% top placed | `check-vt-share`, engine_route_4 and top_route_1 | met |
| `make signoff` from a clean checkout | completes, SIGNOFF PASS at both levels | not completed: stopped at the top's mend stage on 5996dc8 (exit 2, neither level signed off); run top_route_11 (e7a46c8) stopped in the top's ECO stage, build folder lost; run top_route_12 (77009b2) from an empty build folder: engine SIGNOFF PASS (engine_signoff_9), top through the trim stage and the mend stage's selection (2 far registers buffered), stopped in the mend stage's detailed route, top not signed off | top_route_12, 77009b2 | open |
| Top sign-off at the sources of 2f414bb on (STATUS mend, `clk_cfg` offset range) | PASS | SIGNOFF PASS, 29 passed: setup +1.2 ps, hold +2.95 ps, IR 1.60% and 1.69%, clock slew 45.9 ps, port skew 38.4 ps, 460.1 mW | top_signoff_13, 1019895 | met |
| Top sign-off, every check, sources of 9db73bb | PASS | SIGNOFF PASS, 29 passed, alone and in `make signoff` on a clean checkout; release run SIGNOFF PASS, 30 passed | top_signoff_10, 9db73bb; make_signoff_3, 1467a17; top_release_2 | met |
| Top setup, sign-off | >= 0 | +5.6 ps at the slow corner (-58.0 ps in top_signoff_4, +6.8 ps in top_signoff_8) | top_signoff_10, 9db73bb | met |
| Top hold, sign-off | >= 0 | +3.07 ps at the fast corner (+0.04 ps in top_signoff_9), +5.8 ps at the slow one | top_signoff_10, 9db73bb | met |
| Top setup, slow corner, global route | >= 0 | -10.9 ps before repair, +10.1 ps after it, -4.0 ps at 1 endpoint after the hold mend (-310.2 and -233.3 ps in top_route_3) | top_route_7, 2195403 | open |
| Top hold, global route | >= 0 | fast -47.4 ps before the mend, -4.7 ps after it; slow -43.4 and -19.3 ps; 136 endpoints with under 100 ps of setup left to the ECO stage | top_route_7, 2195403 | open |
| Top global route overflow | 0 | 0 gcells, with the west block at 47.2% after the mend | top_route_7, 2195403 | met |
| Top detailed routing | 0 violations | sign-off routing check clean; the ECO stage's route left 25 router markers, all on M3 between a signal or clock wire and a grid pad, and the trim stage took out those pads | top_signoff_10, 9db73bb | met |
| Top electrical (slew, capacitance) | within limits | no pin over; worst slew 308.2 ps at the slow corner (1 pin at 443.6 ps in top_signoff_8); no capacitance miss | top_signoff_10, 9db73bb | met |
| Top DRC (deck, sampled windows) | clean | pass | top_signoff_10, 9db73bb | met |
| Top LVS and routing check | clean | pass: no short, no open net, no routing rule broken | top_signoff_10, 9db73bb | met |
| Top static IR drop | 2.25% | VDD 1.75%, VSS 1.72% | top_signoff_10, 9db73bb | met |
| Top clocks (port skew, clock slew) | 46.9 ps, 60 ps typical | port skew 25.7 ps; clock slew 49.1 ps | top_signoff_10, 9db73bb | met |
| Top clock insertion, slow corner | under a period | 1,028.0 ps mean, 1,058.6 ps at most (`reports/6_trim.balance`); its cost on the worst paths and a faster trunk's effect read in the clock study, trunk not rebuilt | top_route_9 attempts d and e, 9db73bb; top_clock_study_1 | open |
| Top `clk_cfg` against the west block | 30 ps, slow and fast | -3.2 and +24.1 ps after the tune and finish stages (`reports/6_tune.balance`, `reports/7_finish.balance`), counted from each port edge; transfers met at sign-off across the offset range. Release 1.1: -2.2 and +36.5 ps | top_route_10, 1019895; top_route_9 attempt e, 9db73bb | met |
| Top cells (synthesis) | <= 42,000 | 41,455 (41,881 at 0c78e49) | top_route_10, 2f414bb | met |
| Channels between engines | <= 12 um | 9.61 um, no cell | `check-floorplan-top`, top_route_4 placement | met |
| Scan stages under each engine, station fence | as in the interface | 48 to 8 stages by column, 340 station cells in the fence | `check-floorplan-top`, top_route_4 placement | met |
| Flat timing, both levels | >= 0 | met: func setup +1.2 ps slow, +244.5 ps fast; hold +10.3 ps slow, +2.9 ps fast; shift setup +880.9 ps, hold +2.9 ps (release 1.1: +5.6 / +3.1 ps) | `check-flat-timing` on top_signoff_13, 1019895 (`runs/excerpts/bp_top_flat_timing_13.txt`) | met |
| Engine port budget at every placement | 300 ps in and out (func), 2.5 ns (shift), minima 0 ps | met at every copy: worst input 274.8 ps (engine 3's `tile_data[8]`), worst output 259.4 ps (engine 3's `vox_valid`), scan 201.6 ps in and 147.4 ps out in shift, minima +6.4 ps at the least | `check-flat-timing` on top_signoff_13, 1019895 | met |
| Scan chains flushed | every chain | engine 4 of 4; top 32 of 32 through the column stages | `check-scan-shift`, `check-scan-shift-top` on the top_route_4 placement | met |
| Throughput | >= 995 voxels per engine per kcycle | 1000 | bench `test=workload`, 0c78e49 | met |
| Bench on RTL | every run passes | top: 11 of 11 runs (`status_poll` added); engine: 13 of 13 with the engine bench's 3 | `signoff --only bench`, 2f414bb; engine_signoff_8 | met |
| Coverage, lines and branches | 90% | 100% and 100%, top; engine passed | `signoff --only coverage`, 6c6bb4b; engine_signoff_4 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3%, 90% (the same four survivors); engine 100%, 85% (one survivor, 91) | `signoff --only mutants`, 2f414bb; engine_signoff_8 | met |
| Tile and result latency | <= 5 cycles | 4 near, 5 far, checked exactly for every engine | `check-latency`, 0f5b14c | met |
| CI time | about 20 minutes | 744 s (CI PASS) on a clean checkout of e19fa7c with an empty HOME, at nice 5 with the machine otherwise idle; 993 s at 66a3a5d at nice 15 beside the top's tune and finish stages and `make handoff` | `.ci/run`, e19fa7c | met |

The sign-off power of one engine is 73.0 mW (run engine_release_1), and
that of the whole strip 460.3 mW (run top_signoff_10, with each engine
counted at its own run's 73.02 mW). Both come from the activity of the
testbench's runs without cell delays, so glitch power is left out. The
SRAMs' power is only what their typical-only view and the specification's
3 mW state, so power and IR drop are estimates.

## Release 1.1

Release 1.1 is the layout that commit 9db73bb builds by make: the engine
of run engine_route_5, as in release 1.0, and the top of run top_route_9
attempt e, which differs from release 1.0's only in cell flavours (the
trim stage's hold step made 289 cells one flavour slower, 156 in 1.0),
with the hand-off views that `make handoff` writes from them. Its top release run is
top_release_2 (`signoff run --release`), SIGNOFF PASS
(`runs/excerpts/bp_top_release_2.txt`); the engine's is engine_release_1,
on the same engine. `make signoff` on a clean checkout of commit 1467a17,
which adds only records, gives SIGNOFF PASS for both levels (run
make_signoff_3).

Release note for 1.1: as for 1.0 below, with hold met by +3.07 ps at the
fast corner (+0.04 ps in 1.0) and flat timing's fast-corner hold +3.1 ps
(0.0 ps in 1.0); setup, slew, IR drop, clocks and power are unchanged.
Releases 1.0 and 1.1 have two known faults, both mended in the sources
from commit 2f414bb, which are not released yet: one read of `STATUS`
can return `DONE` with `RUNNING` at a job's end, and a configuration
write can be accepted in the register cycle in which the main domain
enters reset. Their constraints give `clk` and `clk_cfg` aligned port
edges, and the transfers between the two keep only about 3 ps of hold
at the fast corner for an offset between those edges.

## Release 1.0

Release 1.0 is the layout that commit dd639db builds by make: the engine
of run engine_route_5 (the signed-off engine_route_4 layout, repeated
exactly) and the top of run top_route_9 attempt d, with the hand-off
views that `make handoff` writes from them (GDS, LEF, Liberty of each
corner, each from a session with that corner alone, netlist, SPEF and the
SDC of each mode, for both levels, and the west-edge pin table), built
from this layout. Its release runs are engine_release_1 and top_release_1
(`signoff run --release` on each level), both SIGNOFF PASS
(`runs/excerpts/bp_engine_release.txt`, `runs/excerpts/bp_top_release.txt`).
Nothing stands in `signoff/pending`.

An earlier release 1.0 was named in this file from the layout of commit
4416603 (top of run top_route_8, sign-off run top_signoff_7, SIGNOFF
OPEN), sent out with its misses listed because the top was not signed
off then; the layout above replaces it.

Release note: the strip is 997.8 by 211.4 um with six engines and 54
SRAMs, 41,881 top cells at synthesis, setup met by +5.6 ps at 1.0667 GHz
at the slow corner, 460.3 mW estimated (SRAM power from their
typical-only view), IR drop 1.75% and 1.72%. Open items that do not fail
a limit: the fast-corner hold margin is 0.04 ps; the `clk_cfg` registers
are clocked 36.5 ps after the west block's at the fast corner against
the floorplan's own 30 ps target (hold met on both sides); the clock
insertion is about 1,028 ps at the slow corner, more than a period.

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

Open: nothing stands in `signoff/pending`. Left as they are, since no
limit fails, in the layout of run top_route_10: the fast-corner hold
margin at sign-off is 2.95 ps, 0.05 ps under the trim stage's 3 ps
target, on a path inside `clk`; the worst engine input takes 274.8 ps of
its 300 ps maximum (engine 3's `tile_data[8]`); and the clock insertion
is about 1,020 ps at the slow corner in every region (1,028 ps in
release 1.1, whose `clk_cfg` offset is +36.5 ps at the fast corner
against the floorplan's 30 ps), set
by the corridor trunk's delay to engine 5. The clock study of
`runs/top_route_9.rst`, section 13 (run top_clock_study_1, nothing
rebuilt), reads what that costs: the worst setup path lies in the west
block, whose trunk and padding are common clock path and come back as
credit, while paths between regions share no clock path and carry about
95 ps (the fifth worst setup path, +12.4 ps) and 59 ps (the worst hold
path, `clk` to `clk_cfg`) of derate. A trunk without its half-pitch
buffers and with BUFx24 would lower every region's target by about 70 to
185 ps (placement estimates) and give those paths back about 7 to 18 ps;
it needs the whole top built and signed off again and was not run.

Four top mutants and one engine mutant survive (run engine_signoff_6). The engine's release run engine_release_1 drew three
survivors, 90, 91 and 105, because at a release only the design's own
bench counts, and for the engine that is the top's bench, which reaches
the engine only through its taps. The engine bench catches 90 (test
`bus`) and 105 (test `write`) in the same draw (run engine_mutants_1,
`runs/excerpts/bp_engine_mutants_1.txt`). For the four top
survivors (1, 11, 107 and 109), `runs/excerpts/bp_top_mutants.txt`
gives, from the RTL, why no input at the top's ports reaches a
difference: each changes the design only in cycles or registers that no
output reads afterwards, so no test at the ports can catch it and none
was added; no formal proof of that was run. The engine's 91 (`reset_n_pin`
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
layouts of runs engine_route_5 and top_route_9 attempt e (and those of
release 1.0 from attempt d).

Known weaknesses of the tests:

- The workload run counts the throughput figure over a fixed window of
  1,000 cycles, summed over the engines and divided by `NUM_ENGINES`,
  not from beat to beat of each engine as the specification (section 10)
  defines it. Voxels leave in beats of 16, so a fixed window can read up
  to 8 voxels high or low against the beat-to-beat count.
- The bench built for 8 engines (`BENCH_ENGINES=8`) is not a full
  bench: the `cases` run fails there (its directed cases are written for
  6 engines), and the `errors` run's command for an engine past the last
  one wraps to engine 0. The sign-off's runs use 6 engines; only
  `status_poll`, `reset_sweep`, `tiles` and `workload` were run at 8.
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
| `make top-finish` | Top from RTL to GDS in `build/bp_top/`, ECO, trim, mend and tune stages included (runs top_route_4 to top_route_10 with `THREADS=14` from the clock tree or the ECO stage on); a rerun restarts the detailed route from the saved global route when that stage's inputs are unchanged |
| `make handoff` | Hand-off views of both levels from their finished databases |
| `make check-latency` | Latency monitor on every bench run and on five bad RTL copies |
| `make checks` / `make checks-bad` | Own checks on the placed engine, and their bad inputs |
| `make check-flat-timing` | Flat timing of both levels from their sign-off runs |
| `make top-clock-study` | Read-only study of the top's clock trunk and of each engine's reset path, from the tree stage's and the finished database and the sign-off runs' layouts (run top_clock_study_1, `runs/top_route_9.rst`, section 13) |

`THREADS` (default 8) sets the thread count of every OpenROAD run. `build/` is
the build folder; stages rerun when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the RTL freeze
- `doc/interface.rst`: ports, registers, command list and tile-bus formats
- `doc/design_review.rst`: the findings of the plan review and the tests that cover them
- `doc/integration.rst`: notes for chip integration, including the west-edge pin order
- `runs/runs.rst`: the table of runs and their records
