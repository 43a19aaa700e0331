.. ===========================================================================
.. top_route_12.rst    Both levels rebuilt from an empty build folder for
..                     make signoff from a clean checkout
.. ===========================================================================

=====================================================================
Run top_route_12: Both levels from an empty build folder
=====================================================================

1. Run
======

Run top_route_11 built both levels from an empty build folder at commit
e7a46c8 and was stopped in the top's ECO stage; its build folder did not
outlast its machine. This run builds both levels again, by make, from an
empty build folder in a clean checkout of commit 77009b2 (the flow
sources of e7a46c8 and e19fa7c; later commits of this run change only
records, the README and ``signoff/pending``, which no stage reads), on
this machine:

- ``make engine-finish engine-abstract THREADS=8`` (run engine_route_8);
- ``make top-synth THREADS=6``, then ``make engine-abstract-placed
  top-place THREADS=6`` with ``ENGINE_LEF``, ``ENGINE_LIB_SLOW`` and
  ``ENGINE_LIB_FAST`` set to the placed engine's views, while the engine
  routed (as in runs top_route_10 and top_route_11);
- ``make top-finish THREADS=14`` from the tree on, with the finished
  engine's views; the floorplan and placement were not redone, since the
  LEF's content is the same and the placement's stamp does not read the
  timing model's figures.

Nothing was copied in from another build folder.

2. Engine
=========

Run engine_route_8 repeated run engine_route_6 (``top_route_10.rst``,
section 3), not run engine_route_7 of the last machine: the detailed
route's passes left 10,793, 1,480, 945, 21 and 0 violations, the ECO
stage found nothing within its slew margin, and the extracted engine
(``reports/7_finish.corners``) has setup +29.8 ps at the slow corner,
hold +8.7 ps at the fast corner and a latency of 322.2 ps, the figures of
run engine_route_6. The stage times were 39 s for synthesis, 8 s for the
floorplan, 31 s for the grid, 343 s for placement, 149 s for the tree,
2,064 s for routing, 96 s for the ECO stage and 94 s for the finish, beside
the top's placement and a CI run. Which of the two engine layouts make
builds depends on the machine, at the same sources and thread count.

Sign-off run engine_signoff_9 (``signoff run signoff/bp_engine.toml -j 4
--record``, sources of commit 77009b2, beside the top's tree and route
stages; ``excerpts/bp_engine_signoff_9.txt``) is SIGNOFF PASS with 28
checks passed: setup +20.9 ps and hold +12.2 ps at the worst corners,
73.0 mW, static drop 0.43% (VDD) and 0.54% (VSS), clock slew 45.4 ps at
the typical corner and port skew 25.0 ps at the slow one, mutants 100%
and 95% in control (19 of 20; 85% by the design's own bench alone,
survivor 91), the figures of run engine_signoff_7 on the same layout. Its
figures stand in ``signoff.csv``.

3. Top placement, tree and global route
=======================================

Synthesis (26 s) and the placement with the placed engine's views
(686 s) repeated runs top_route_10 and top_route_11
(``reports/4_place.summary``): 48,673 instances, 13,214 scan flops,
setup +55.3 ps with ideal clocks, the west block at 37.9%.

The tree stage (1,294 s) with the finished engine's views, those of the
engine_route_6 layout as in run top_route_10, put 17 delay buffers and
3 wire steps on ``clk_cfg`` (+14.9 ps after the west block at the slow
corner and +46.2 ps at the fast one) and 4,831 hold buffers, and ended
with 67,906 instances (67,907 in run top_route_10, 67,904 in run
top_route_11). On placement estimates (``reports/5_cts.summary``) setup
is +9.7 ps at the slow corner and hold +2.2 ps at the fast one, as in
both earlier runs.

On global-route parasitics (``reports/6_route_grt.summary``,
``reports/6_route_repaired.summary``) the route stage's repair and hold
mend took setup from -18.0 ps (TNS -71.7 ps) to +10.7 ps at the slow
corner, hold from -27.9 to -4.0 ps at the slow corner and from -14.1 to
-5.5 ps at the fast one, with 75,683 instances, no gcell over capacity
and the west block at 47.3%; the stage then started its detailed route.
Run top_route_10 read +10.8 ps and -5.4 ps there, and run top_route_11
+11.2 ps and -6.9 / -6.3 ps with 75,650 instances.

4. Route
========

The detailed route ran its passes 0 to 6 on 14 threads (1 h 26 min,
peak 32.1 GB; the stage took 6,153 s in all). Its violations after each
pass (``logs/6_route.log``) differ from both earlier runs' from the first
pass on, so the top's route is a new one again:

=====  ============  ============  ============
Pass   top_route_12  top_route_11  top_route_10
=====  ============  ============  ============
0      32,853        33,388        32,566
1      6,308         6,607         6,317
2      5,293         5,658         5,509
3      971           1,196         813
4      466           455           371
5      278           257           237
6      241           155           183
=====  ============  ============  ============

Of the 241 markers in ``reports/6_route.drc.rpt``, 114 are shorts, 51
end-of-line keep-outs, 29 metal spacings, 20 rechecks, 13 cut spacings,
12 end-of-line spacings and 2 cut shorts, 135 of them on M3 and 58 on
M2. The stage's report on global-route parasitics
(``reports/6_route.summary``) reads setup +10.7 ps, hold -4.0 ps slow and
-5.5 ps fast. Before the ECO stage's changes, on the route stage's
extraction (``reports/6_eco_before.summary``), setup is -34.0 ps at the
slow corner (TNS -160.6 ps) and hold -38.6 ps slow and -20.8 ps fast.

5. ECO stage
============

The ECO stage (``flow/top/6_eco.tcl``) made its changes
(``logs/6_eco.log``): it took out 708 grid vias within 3 um of the
route's 241 markers, set ``clk_cfg`` to +1.9 ps and +19.1 ps from the
west block at the slow and fast corners with 20 delay buffers and 3 wire
steps, moved the far corridor scan stage
``engine_column[3].scan_column[5].outbound_in[3]`` to a nearer sibling
leaf net (91.4 um to 34.3 um from its leaf buffer), gave no register a
clock buffer, repaired 429 slew misses with 434 buffers and 38 resized
cells, met the 21 setup misses with 20 resized cells (worst +6.3 ps by
the stage's measure), mended hold with 320 buffers, 385 of the input
paths' hold buffers then taken out, and 81 delay buffers in three rounds
(18 endpoints kept for their setup), put 111 delay buffers at engine
pins for their minimum budgets in six rounds, resized 60 drivers for
their maximum budgets and added 63 repeaters on long nets. In all,
1,115 cells were new or resized, 2,290 nets changed and the wires of
70,243 signal nets were destroyed. The first pass of its detailed route
left 28,332 violations.

The detailed route's passes left 28,332, 4,380, 3,736, 281, 51, 34 and
34 violations (the stage took 5,396 s). Its 34 markers
(``reports/6_eco.drc.rpt``) are 18 shorts and 16 metal spacings, 33 of
them on M3. On the ECO stage's extraction, before the trim
(``reports/6_trim_before.summary``), setup is -13.6 ps at the slow
corner (TNS -21.0 ps) and hold +5.8 ps slow and -16.3 ps fast, and the
``clk_cfg`` registers are clocked +45.4 ps (slow) and +58.2 ps (fast)
after the west block (``reports/6_trim.balance``).

6. Trim stage
=============

The trim stage (``flow/top/6_trim.tcl``, 219 s; ``logs/6_trim.log``)
made 2 of the 20 ``clk_cfg`` delay buffers SLVT, 7 engine input drivers
SLVT, 74 cells one flavour slower for hold and 8 one flavour faster for
setup, and 2 drivers of pins over 300 ps of slew one flavour faster; it
took out 58 grid vias under 30 M3 supply markers and restored single
cuts at 370 of the 383 grid stacks left without M3 pads
(``reports/6_trim.restored``). On the ECO stage's extraction
(``reports/6_trim.summary``) setup is +7.3 ps at the slow corner and
hold +5.8 ps slow and +3.1 ps fast, and ``clk_cfg`` +22.3 ps and
+50.4 ps after the west block, which the tune stage sets again on the
extracted wires.

7. Mend stage
=============

The mend stage (``flow/top/6_mend.tcl``) read the clock slew at 16,438
clock pins of the trim stage's database at the typical corner
(``reports/6_mend.clock_slew``). Of 18 registers far from their leaf
buffer by its rule, 2 are over 54 ps and got a clock buffer
(``reports/6_mend.far_sinks``): ``loader.read_data[114]`` (22.1 um from
its leaf buffer, 57.9 ps) and ``loader.read_data[90]`` (23.1 um,
58.0 ps); ``loader.read_data[66]``, the register that the stage named
before commit e7a46c8, reads 29.4 ps here and was left. Two register
clock pins that are not far read over 54 ps and were left to sign-off's
clock slew check: ``scan_out[17]`` (54.4 ps) and
``engine_column[0].scan_column[2].inbound_stage.q[2]`` (54.7 ps). So
the stage found its registers by query, in a layout where the named
register would not have been far. It then put single cuts at 13 grid
stacks and destroyed the wires of 103 signal nets for its detailed
route.

The first passes of that detailed route left 2,410 and 1,400 violations
(``logs/6_mend.log``). The run was stopped in the third pass, about
1 h 10 min into the stage, since this session's time was spent; the
stage saved no database, and ``make top-finish THREADS=14`` starts it
again from the trim stage's database. The tune and finish stages, the
top's sign-off run and ``make -k signoff-checks`` have not run on this
top, so ``make signoff`` from a clean checkout has not yet been shown to
complete on these sources.
