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
