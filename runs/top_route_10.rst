.. ===========================================================================
.. top_route_10.rst    Both levels rebuilt for the STATUS mend and the
..                     clk_cfg offset range
.. ===========================================================================

=====================================================
Run top_route_10: Top with the STATUS mend and offset
=====================================================

1. Run
======

The build folder of the earlier runs was lost with its machine, and the
sources of commit 2f414bb change the top twice. The register file clears
``RUNNING`` at the edge that samples the main domain's busy level low,
and refuses writes on the levels that ``STATUS`` returns. Both mode SDCs
give ``clk_cfg`` a source latency of -20 ps early and +20 ps late, the
offset range of the integration notes, section 3. Both levels were built
again by make:

- ``make engine-finish engine-abstract THREADS=8`` (run engine_route_6,
  engine sources and flow unchanged since run engine_route_4);
- ``make engine-abstract-placed top-place THREADS=6`` with the placed
  engine's views, while the engine routed, as in run top_route_7;
- ``make top-finish THREADS=14`` from the tree on, with the finished
  engine's views.

2. Register file and testbench
==============================

Testbench run ``status_poll`` (seed 10) polls ``STATUS`` back to back at
the end of 32 jobs of one row header and fails on any read with ``DONE``
and ``RUNNING``. Built with Verilator against the register file of commit
afc6552 in a scratch copy, it failed at both engine counts:

.. code-block:: text

   6 engines: ERROR: job 0: read 17 of STATUS returned 0x00000101, DONE with RUNNING (cycle 723)
              BENCH FAIL 15 errors
   8 engines: ERROR: job 1: read 20 of STATUS returned 0x00000101, DONE with RUNNING (cycle 1099)
              BENCH FAIL 17 errors

Seeds 1 to 5 failed too, in 11 to 20 of the 32 jobs. On the register file
of commit 2f414bb it passes at both counts (653 and 618 reads of
``STATUS``), and ``signoff run signoff/bp_top.toml --only
lock,design,bench,coverage,mutants`` passes: 11 bench runs, coverage, and
mutants at 93.3% and 90% with the same four survivors (1, 11, 107, 109).

Synthesis of the new sources gives 41,455 cells, against 41,887 for the
sources of commit afc6552 on the same machine. The change is a few gates
of the register file; the rest is ABC mapping the flat netlist anew.

The early sign-off run of the synthesized netlist with the new SDCs
(``signoff run signoff/bp_top.toml -D engine=build/bp_engine/abstract_place
--early build/bp_top/1_synth.v``) is SIGNOFF PARTIAL with ``sdc`` (21
items), ``constrained`` (19) and ``exceptions`` (3) passed.

3. Engine
=========

Up to global routing, run engine_route_6 repeated run engine_route_4
exactly (tree stage setup +28.6 ps and hold +6.4 ps, insertion 349.2 ps;
global route +16.1 and +3.1 ps, insertion 358.0 ps). Detailed routing
did not, at the same thread count. Its passes left 10,793, 1,480, 945, 21
and 0 violations (11,035, 1,372, 934, 20 and 0 in run engine_route_4),
and the ECO stage found nothing within its slew margin, where run
engine_route_4's found two nets. The routed engine is therefore a new
layout, and is better in every figure of the following table
(``reports/7_finish.corners``, extracted).

=========================  ================  ================
Figure                     engine_route_4    engine_route_6
=========================  ================  ================
Setup, slow corner         +20.8 ps          +29.8 ps
Hold, fast corner          +4.7 ps           +8.7 ps
Insertion, slow corner     323.7 ps          322.2 ps
Standard cells             57,805            57,800
SLVT share                 6.8%              6.8%
=========================  ================  ================

The stage times were 75 s for synthesis, 21 s for the floorplan, 89 s for
the grid, 794 s for placement, 432 s for the tree, 4,170 s for routing,
171 s for the ECO stage and 230 s for the finish, beside the top's
placement and testbench builds. The engine's sign-off of run
engine_signoff_6 does not cover this layout, so it is signed off again in
run engine_signoff_7.

4. Top placement
================

The placement (``reports/4_place.summary``, 1,655 s) has 48,673
instances, 13,214 scan flops on the top's own 8 chains, and setup met
with +55.3 ps at the slow corner with ideal clocks. The west block holds
36,316 cells at 37.9% and the corridor 12,351 at 6.9%. The placement
picture, written by the stage (``flow/picture.tcl``), is
``bp_top_place.png`` in this folder.

5. Clock tree
=============

The tree stage (2,524 s, beside the engine's sign-off run and a CI run)
padded every region to 1,046.3 ps at the slow corner and put 17 delay
buffers and 3 wire steps on ``clk_cfg``, which left it +14.9 ps after
the west block at the slow corner and +46.2 ps at the fast one, counted
from each clock's port edge (the ECO stage trims it again on extracted
parasitics). Its repair found 6,807 hold endpoints, the worst -175.5 ps at
``regfile.write_offset[3]``, and inserted 4,831 hold buffers. On
placement estimates (``reports/5_cts.summary``, 67,907 instances) the
stage ended with the following slacks, the ``clk_cfg`` offset range
included.

======  ==========  ==========
Corner  Setup WNS   Hold WNS
======  ==========  ==========
Slow    +9.7 ps     +4.1 ps
Fast    +241.5 ps   +2.2 ps
======  ==========  ==========

TNS is 0 at both corners. The worst hold path at the fast corner,
``collector.lane[1].collector_lane.vox_data[6]`` to ``input_data[6]``
(+3.0 ps), lies inside ``clk``.

6. Global route and hold mend
=============================

Global routing left no gcell over capacity. On its parasitics
(``reports/6_route_grt.summary``) setup was -12.1 ps at the slow corner
(TNS -41.6 ps) and hold -27.1 ps slow and -13.2 ps fast (TNS -1.60 and
-1.29 ns). The hold mend's first round then listed 7,338 endpoints under
15 ps, kept 185 for their setup and put in 7,441 delay buffers.

In the first attempt the legalization after that round moved every cell
as needed (average 0.5 um, at most 16.4 um, HPWL +4%), and the stage's
gate stopped it before the detailed route:

.. code-block:: text

   before detailed route: 0 gcells over capacity, setup -210.0 ps, west block 47.3%
   Error: 6_route.tcl, 187 detailed routing not started: 0 gcells over capacity, setup -210.0 ps

Every failing path ran from an ``m_axi_rdata`` input to its
``loader.read_data`` register through a chain of 12 BUFx2, 11 of them
hold buffers of the tree stage's repair. On the tree stage's placement
estimates the chain of ``loader.read_data[94]`` lay within a box of
12 by 14 um at the west edge and the path met setup by +169.4 ps (341 ps
from the port to the register). On the global routes after the mend each
of its buffers drove 7 to 16 fF and the same chain took 582 ps, so setup
was -210.0 ps. The 20 worst endpoints, -92.5 to -210.0 ps, were all such
inputs (``reports/6_route_repaired.setup_slow.rpt`` of that attempt).

The mend's legalization now holds every cell that stood before the round
and moves only the round's new buffers (``flow/top/6_route.tcl``). With
that change the same rounds put in 7,441, 188 and 0 buffers and left the
following on global routes (``reports/6_route_repaired.summary``), so the
gate passed and the detailed route started.

================  =====================  =====================
Figure            First attempt          Cells held
================  =====================  =====================
Setup, slow       -210.0 ps (-4.23 ns)   +10.8 ps (0)
Hold, slow        -5.2 ps (-28.5 ps)     -5.2 ps (-27.8 ps)
Hold, fast        -5.4 ps (-86.9 ps)     -5.4 ps (-81.7 ps)
Instances         75,747                 75,672
Overflow          0                      0
================  =====================  =====================

TNS is given in parentheses. Whether the chains' nets were lengthened by
the moves of their own cells or by the incremental route around the moved
cells was not read; holding the older cells removed the loss.

7. Detailed route
=================

The detailed route ran its passes 0 to 6 on 14 threads, with a peak of
about 31 GB, and the whole route stage took 8,337 s
(``logs/6_route.time``). The violations after each pass are given in the
following table, from ``logs/6_route.log``; run top_route_7's first three
passes left 27,100, 3,257 and 2,765.

=====  ==========
Pass   Violations
=====  ==========
0      32,566
1      6,317
2      5,509
3      813
4      371
5      237
6      183
=====  ==========

Of the 183 markers in ``reports/6_route.drc.rpt``, 88 are shorts, 42
end-of-line keep-outs, 30 metal spacings, 10 end-of-line spacings, 7
rechecks, 5 cut spacings and 1 cut short, 101 of them on M3 and 46 on M2.
The stage's own report on global-route parasitics is unchanged from
section 6 (setup +10.8 ps, hold -5.2 and -5.4 ps).

8. ECO stage, in progress
=========================

The ECO stage (``flow/top/6_eco.tcl``, unchanged) started from the routed
database. On its extraction it took out 644 grid vias within 3 um of the
route's 183 markers, trimmed ``clk_cfg`` from -12.5 / +27.3 ps to -5.4 /
+17.1 ps after the west block (slow / fast, counted from each clock's
port edge, 19 delay buffers and 3 wire steps), moved one far scan stage
to a nearer sibling leaf net, mended hold with 101 delay buffers in three
rounds (18 endpoints kept for their setup), put 115 delay buffers at
engine pins for their minimum budgets, resized 58 drivers for their
maximum budgets and added 61 repeaters on long nets. In all, 1,151 cells
were new or resized and 2,334 nets changed, and the wires of 70,232
signal nets were destroyed for its detailed route, whose first pass left
28,074 violations. The session ended in that route's second pass, so the
stage saved no database. The trim and finish stages, the sign-off run of
the top, flat timing and the hand-off views were not reached. A rerun of
``make top-finish THREADS=14`` starts again at the ECO stage from the
saved route.
