.. ===========================================================================
.. top_route_11.rst    Both levels rebuilt from an empty build folder with
..                     the mend stage's clock slew measure
.. ===========================================================================

=====================================================================
Run top_route_11: Both levels from an empty build folder, mend by slew
=====================================================================

1. Run
======

``make signoff`` on a clean checkout of commit 5996dc8 (run
make_signoff_4, on two machines other than this one) stopped at the
top's mend stage:

.. code-block:: text

   Error: 6_mend.tcl, 105 mend: 0 of the 1 named registers found far from their leaf buffer
   make[1]: *** [flow/top.mk:129: build/bp_top/6_mend.odb] Error 1

The mend stage gave a clock buffer to one register named in the script,
``loader.read_data[66]``, the one far register at which sign-off had read
clock slew over its limit in the layout of run top_route_10. In a layout
that make builds on another machine that register need not be far, and
the stage stopped. Since ``make signoff`` ran the engine's and the top's
sign-off only after both layouts were built, neither level was signed off.

Commit e7a46c8 changes three things:

- The mend stage extracts the trim stage's database and reads the clock
  slew at every register clock pin at the typical corner, in a session
  with that corner alone (``flow/top/clock_slew.tcl``). Every far register
  (the rule of distance is unchanged) with more than 54 ps there, against
  sign-off's 60 ps, gets a clock buffer beside it; the other far
  registers, and any clock pin over 54 ps on a register that is not far,
  are listed in ``reports/6_mend.far_sinks`` and left.
- The tune stage needs one delay buffer in the ``clk_cfg`` chain, not
  eight, and takes up to three inverter pairs where the chain has them.
- ``make signoff`` signs off the engine once its layout is built and the
  top once its own is, says which level was not signed off, and runs the
  own checks in any case.

Both levels were then built by make from an empty build folder on this
machine:

- ``make engine-finish engine-abstract THREADS=8`` (run engine_route_7);
- ``make top-synth THREADS=6``, and ``make engine-abstract-placed
  top-place THREADS=6`` with the placed engine's views, while the engine
  routed;
- ``make top-finish THREADS=14`` from the tree on, with the finished
  engine's views.

2. Engine
=========

Run engine_route_7 repeated the engine of releases 1.0 and 1.1 (runs
engine_route_4 and engine_route_5), not that of run engine_route_6: the
detailed route's passes left 11,035, 1,372, 934, 20 and 0 violations, the
ECO stage put in 2 buffers and rerouted 3 nets, and the extracted engine
(``reports/7_finish.corners``) has setup +20.8 ps at the slow corner,
hold +4.7 ps at the fast corner and a latency of 323.7 ps, the figures of
run engine_route_5. The stage times were 79 s for synthesis, 17 s for the
floorplan, 55 s for the grid, 429 s for placement, 239 s for the tree,
3,690 s for routing, 2,524 s for the ECO stage and 122 s for the finish.

Sign-off run engine_signoff_8 (``signoff run signoff/bp_engine.toml -j 4
--record``, sources of commit e7a46c8; ``excerpts/bp_engine_signoff_8.txt``)
is SIGNOFF PASS with 28 checks passed: setup +13.6 ps and hold +4.7 ps at
the worst corners, 73.0 mW, DRC on the 54 windows the command drew,
mutants 100% and 85% in control (survivor 91), coverage 100% of lines and
branches. Its figures are those of run engine_signoff_6 on the released
engine, and they stand in ``signoff.csv``.

3. Top placement and tree
=========================

Placement with the placed engine's views (1,081 s) repeated run
top_route_10 (``reports/4_place.summary``): 48,673 instances, 13,214 scan
flops, setup +55.3 ps with ideal clocks, the west block at 37.9%.

The tree stage (2,157 s) with the finished engine's views put 17 delay
buffers and 3 wire steps on ``clk_cfg`` (+14.9 ps after the west block at
the slow corner and +46.2 ps at the fast one, as in run top_route_10)
and 4,830 hold buffers (4,831 there), and ended with 67,904 instances
(67,907 there). On placement estimates (``reports/5_cts.summary``):

======  ==========  ==========
Corner  Setup WNS   Hold WNS
======  ==========  ==========
Slow    +9.7 ps     +4.1 ps
Fast    +241.5 ps   +2.2 ps
======  ==========  ==========

The top is therefore a new layout from here on, built against the views
of the released engine.

4. Route
========

The route stage restarted from its saved global route
(``6_route_grt.odb``, whose stamp matched), so the global route and its
repairs are those of the first session: on global-route parasitics
(``reports/6_route_grt.summary``, ``reports/6_route_repaired.summary``)
setup went from -14.5 ps (TNS -59.0 ps) to +11.2 ps at the slow corner,
hold from -26.0 to -6.9 ps at the slow corner and from -12.7 to -6.3 ps at
the fast one, with 75,650 instances, no gcell over capacity and the west
block at 47.3%.

The detailed route ran its passes 0 to 6 on 14 threads (3 h 30 min,
peak 29.6 GB; the stage's restart took 13,166 s in all). The violations
after each pass (``logs/6_route.log``) differ from run top_route_10's from
the first pass on, so the top's route is a new one:

=====  ================  ============
Pass   top_route_11      top_route_10
=====  ================  ============
0      33,388            32,566
1      6,607             6,317
2      5,658             5,509
3      1,196             813
4      455               371
5      257               237
6      155               183
=====  ================  ============

Of the 155 markers in ``reports/6_route.drc.rpt``, 100 are shorts, 18
end-of-line keep-outs, 17 metal spacings, 9 rechecks, 5 end-of-line
spacings, 5 cut spacings and 1 cut short, 113 of them on M3. The stage's
report on global-route parasitics (``reports/6_route.summary``) reads
setup +11.5 ps, hold -7.0 ps slow and -6.4 ps fast.

Before the ECO stage's changes, on the route stage's extraction
(``reports/6_eco_before.summary``), setup is -30.8 ps at the slow corner
(TNS -128.8 ps; -34.9 ps in run top_route_10) and hold -37.3 ps slow and
-17.3 ps fast (-15.1 and -4.1 ps there).

The mend stage's selection was tried on this routed database ahead of
the ECO stage, in a scratch session that is not part of the flow: the
route stage's extraction, ``flow/top/clock_slew.tcl`` on it, and the mend
stage's selection code unchanged. Of 16,433 clock input pins, 14
registers are far from their leaf buffer by the stage's rule, all under
54 ps (at most 26.2 ps), so none would get a clock buffer;
``loader.read_data[66]``, the register of run top_route_10, is not among
them. Two register clock pins that are not far read over 54 ps: the
corridor scan stage ``engine_column[3].scan_column[5].outbound_in[3]``
at 67.1 ps, which the ECO stage moves to a nearer sibling leaf net
(91.4 um to 34.3 um from its leaf buffer, ``logs/6_eco.log``), and
``engine_column[0].scan_column[4].outbound_in[2]`` at 54.9 ps.

5. ECO stage, stopped
=====================

The ECO stage (``flow/top/6_eco.tcl``, unchanged) started from the routed
database and made its changes (``logs/6_eco.log``): it took out 590 grid
vias within 3 um of the route's 155 markers, set ``clk_cfg`` to -16.9 ps
and +11.2 ps from the west block at the slow and fast corners with 19
delay buffers and 3 wire steps, moved the one far corridor scan stage
named in section 4 to a nearer sibling leaf net, repaired 427 slew
misses with 429 buffers and 39 resized cells, met the 17 setup misses
with 15 resized cells (worst +5.2 ps by the stage's measure), and mended hold with 573 buffers, 378 of
them then taken out of input paths, and 119 delay buffers in three
rounds (16 endpoints kept for their setup), put 122 delay buffers at
engine pins for their minimum budgets in five rounds, resized 60 drivers
for their maximum budgets and added 62 repeaters on long nets. In all, 1,408 cells were new or
resized, 2,828 nets changed and the wires of 70,218 signal nets were
destroyed. The first pass of its detailed route left 28,341 violations
(28,074 in run top_route_10).

The run was stopped in the second pass of that detailed route, which at
this run's pace (40 minutes for the first pass) would have ended the
stage more than an hour later, past the time this session had left for
it; the stage saved no database, and ``make top-finish THREADS=14``
starts it again from the saved route. The trim, mend, tune and finish
stages, the top's sign-off run and the own checks have not run on this
route, so ``make signoff`` has not yet been shown to complete on these
sources, and the top's figures in the README remain those of run
top_route_10.
