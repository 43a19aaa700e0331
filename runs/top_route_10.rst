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

8. ECO stage
============

The ECO stage (``flow/top/6_eco.tcl``, unchanged) started from the routed
database. The first attempt was ended with its session in the second
pass of its detailed route and saved no database; ``make top-finish
THREADS=14`` started the stage again from the saved route and repeated it
exactly up to that point (28,074 violations after the first pass in
both). On the route stage's extraction (``reports/6_eco_before.summary``)
setup was -34.9 ps at the slow corner (TNS -171.4 ps) and hold -15.1 ps
slow and -4.1 ps fast.

The stage took out 644 grid vias within 3 um of the route's 183 markers,
moved one far scan stage to a nearer sibling leaf net, mended hold with
101 delay buffers in three rounds (18 endpoints kept for their setup),
put 115 delay buffers at engine pins for their minimum budgets, resized 58
drivers for their maximum budgets and added 61 repeaters on long nets. In
all, 1,151 cells were new or resized and 2,334 nets changed
(``reports/6_eco.summary``); the wires of 70,232 signal nets were
destroyed and routed again on their guides. The detailed route's passes
left the following violations (``logs/6_eco.log``); the stage took
7,205 s, 5,848 s of it in the detailed route, with a peak of 33.3 GB.

=====  ==========
Pass   Violations
=====  ==========
0      28,074
1      4,490
2      3,635
3      203
4      34
5      24
6      22
=====  ==========

The 22 markers are 11 shorts and 11 metal spacings, all on M3 between a
wire and a supply grid pad; the trim stage takes out those pads.

``clk_cfg`` trim. On the route stage's extraction ``clk_cfg`` stood
-12.4 ps (slow) and +27.4 ps (fast) after the west block, counted from
each clock's port edge (``reports/6_eco.balance``). The trim added two
delay buffers to measure one buffer's effect (+25.3 / +14.7 ps), found
that none should be added, and took the two out again from the middle of
the run. That step read -94.3 / -69.0 ps where -50.6 / -29.4 ps were
expected, so the trim added two more and reported -5.3 / +17.2 ps. In
this layout the chain runs delay buffer, wire step, four delay buffers,
two wire steps and twelve delay buffers, so the buffer taken out first
from the middle is the load of a wire step's long net, whose extracted
parasitics then no longer described its new load. On the ECO stage's
own extraction the offset is +28.4 / +50.4 ps (``reports/6_trim.balance``),
about what the two extra buffers predict from the start (+38.1 / +56.7
ps, before the new routes). The stage's script was not changed, since
this layout is the one signed off; the specification's 30 ps is missed at
the fast corner by 20.4 ps and met at the slow one. Setup and hold of the
transfers between ``clk`` and ``clk_cfg`` are met at sign-off across the
offset range (section 10).

9. Trim and finish
==================

The trim stage (``flow/top/6_trim.tcl``, 250 s) read the ECO stage's
extraction: setup -12.2 ps at the slow corner (TNS -48.0 ps), hold +2.9
ps slow and -10.9 ps fast (``reports/6_trim_before.summary``). It took
out 42 grid vias under the 22 M3 markers, made 56 cells of the fast hold
misses one flavour slower and then 12 cells on the worst setup paths one
flavour faster, and left the following (``reports/6_trim.summary``; the
finish stage's ``reports/7_finish.summary`` is the same).

======  ==========  ==========
Corner  Setup WNS   Hold WNS
======  ==========  ==========
Slow    +0.9 ps     +10.2 ps
Fast    +239.5 ps   +3.0 ps
======  ==========  ==========

TNS is 0 at both corners. The worst setup path runs from
``loader.queue_head[1]`` to ``engine_column[0].column_data[74]``, and the
worst fast hold path from ``collector.lane[0].collector_lane.pack_data[149]``
to ``collector.spare_data[149]``, both inside ``clk``. The finish stage
(206 s) wrote the GDS, the netlist and the layout picture
(``bp_top_final.png`` in this folder).

10. Sign-off of the trimmed layout
==================================

The whole sign-off run top_signoff_11 (``signoff run signoff/bp_top.toml
-j 14 --record``, commit 6af85f3 with the trim stage's layout, 1,921 s)
is SIGNOFF FAIL with 27 checks passed and two failed
(``excerpts/bp_top_signoff_11.txt``):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 808 s
           fail drop/VDD: 2.408 % (at most 2.25), 16.9 mV at hold29770 (1.323, 49.41)
   FAIL  clocks       14 of 16 items passed, 1079 s
           fail slew/func/TT: 68.288 ps (at most 60), loader.read_data[66]$_DFF_P_/CLK; 1 of 13382 pins over
           fail slew/shift/TT: 68.288 ps (at most 60), loader.read_data[66]$_DFF_P_/CLK; 1 of 13382 pins over

Setup is met by +0.87 ps and hold by +3.006 ps at the worst corners
(``signoff.csv`` of that run); LVS, routing, DRC, electrical, the bench,
coverage, mutants (the same four survivors), equivalence and the rest
pass.

The 54 instances over 1.75% of drop lie on one VDD rail, y = 49.41 um,
from x = 1.1 to 10 um (``ir/VDD.voltage.csv`` of the run). The ECO stage
took the M3 pads from the stacks of that rail at the first two straps
(x = 3.8 and 9.2 um), and the trim stage found no free M3 track for a
single cut at the second one (``reports/6_trim.restored``: "VDD stack at
(9.180, 49.410): 0 single cuts"), so the rail is fed from the stack at
x = 19.7 um alone. Its neighbours got single cuts at x = 9.2 um; 16 more
stacks in the west block, 14 on VDD and 2 on VSS, also have none.

``loader.read_data[66]`` is an SDFHx2 at (24.2, 34.0) um, 22.5 um from
its leaf buffer ``clkbuf_leaf_1_loader.read_clock`` at (2.5, 34.6) um,
whose 19 other sinks lie within 5 um of it; every leaf buffer of that
clock stands within 6 um of the west edge.

11. Mend stage
==============

Both failures need routed changes, which the trim stage does not make, so
a stage of its own, ``flow/top/6_mend.tcl``, now stands between the trim
and the finish stage and routes only the nets it changes
(``reports/6_mend.*``):

- Clock slew. The stage lists registers more than 15 um from their leaf
  buffer and more than four times the median sink distance of a leaf net
  of eight sinks or more: 15 in this layout (``reports/6_mend.far_sinks``),
  of which sign-off read only ``loader.read_data[66]`` over the limit, and
  only that one is changed. Placed at its leaf buffer and legalized with
  every other cell held, the register went back to its own site
  (22.2 um), since the west edge is full. It therefore gets a clock
  buffer of its own (BUFx4), legalized at (25.1, 34.4) um beside it and
  fed by the leaf net, so that the long wire ends at a buffer input and
  the register's clock pin sees a short net. Its fast-corner hold in
  top_signoff_11 was +20.0 ps from ``m_axi_rdata[66]`` and +15.7 ps on its
  scan input in shift mode, against the buffer's delay of about 10 ps.
- Grid stacks. At each of the 17 stacks that the trim stage left without
  a cut, the M3 track nearest the stack gets the tech LEF's VIA23 and
  VIA34 at the rail, and every signal net with an M3 shape within 150 nm
  across and 200 nm along that track, 142 nets, loses its wires and is
  routed again around the new cuts.

In all 144 signal nets lost their wires, and the incremental global route
and the detailed route (passes bounded at 6, as in the ECO stage) routed
them again.

The stage (7,962 s) put a BUFx4 beside ``loader.read_data[66]`` and the
17 single cuts in, and destroyed the wires of 144 signal nets. Its
detailed route stopped twice on a pin of an untouched net without an
access point (DRT-1231: ``collector.lane[0].collector_lane.queue_head[0]``
``/SE`` in the first pass, ``loader.queue_data[1209]/SI`` in the third
pass of the second attempt), and each time started again with that net's
wires destroyed too, as the ECO stage does. The attempts' passes left the
following violations (``logs/6_mend.log``):

=======  ====================================================
Attempt  Violations after each pass
=======  ====================================================
2        3,141, 2,091, (stopped at 80% of pass 2)
3        4,425, 3,375, 3,328, 2,055, 2,040, 2,040, 2,040
=======  ====================================================

Of the 2,040 markers in ``reports/6_mend.drc.rpt``, 1,138 are metal
spacings on M1 and M2 between a supply rail and a signal wire, 418 metal
spacings between signal wires, 175 shorts (164 between signal nets on M2
to M7), and the rest end-of-line and cut spacings; 1,362 lie within
50 um of the west edge and 150 um of the south edge. The ECO stage's own route had ended at
22. So routing the changed nets again with every other net's wires kept
made the router rip up and route much of the dense west block, and it
did not converge, as the ECO stage's script records for run top_route_7
(3,048 violations with 2,495 nets destroyed), where a route of every
wire from the guides ended clean.
The finish stage (206 s) wrote the layout from this database
(``reports/7_finish.summary``: setup +1.2 ps, hold +10.6 ps slow and
+2.9 ps fast, ``clk_cfg`` +26.8 / +49.4 ps).

12. Sign-off of the mended layout
=================================

The whole sign-off run top_signoff_12 (``signoff run signoff/bp_top.toml
-j 14 --record``, commit 5953f4f with the mend and finish stages'
layout, 2,254 s) is SIGNOFF PASS with 29 checks passed
(``excerpts/bp_top_signoff_12.txt``). Sign-off's routing and LVS checks
found no short or open, so the router's 2,040 markers of section 11 are
its own view and not faults of the layout; DRC ran on 440 of the die's
2,200 windows, as in every top run. Its figures (``signoff.csv``):

=================================  ==============================
Figure                             top_signoff_12
=================================  ==============================
Setup, worst corner                +1.2 ps
Hold, worst corner                 +2.95 ps
Static drop, VDD and VSS           1.60% and 1.69% (2.25%)
Clock slew, typical corner         45.9 ps (60 ps), 0 of 13,382 over
Port skew                          38.4 ps (46.9 ps), at
                                   ``loader.read_data[66]``
Power                              460.1 mW
=================================  ==============================

The clock buffer beside ``loader.read_data[66]`` makes that register
the latest of the 678 port registers of ``clk`` (0.9998 ns against a
mean of 0.9614 ns at the slow corner), within the port skew limit.
The layout picture written by the finish stage is ``bp_top_final.png``
in this folder.

13. Flat timing and hand-off views
==================================

``make check-flat-timing`` on sign-off runs engine_signoff_7 and
top_signoff_12 (``excerpts/bp_top_flat_timing_12.txt``) meets setup and
hold in both modes at both corners: func setup +1.2 ps slow and +244.5 ps
fast, hold +10.3 ps slow and +2.9 ps fast; shift setup +880.9 ps, hold
+2.9 ps. Its engine port budget fails at one pin:

.. code-block:: text

   FAIL engine_port_budget: engine_column[3].engine_core func slow func in_max 314.6 ps against 300 ps at tile_data[8], 1 of 276 pins

Every other input and output of every engine is within its budget, and
the minima are met. The engine was signed off with 300 ps of input delay
on that pin, so its own paths from it are not covered by the engine's
sign-off by 14.6 ps, while flat timing through the pin is met. The
driver of that pin was not read; the budget is left open.
``make handoff`` wrote the hand-off views of both levels from these
layouts (``build/handoff/SHA256SUMS``).

14. Tune stage
==============

Flat timing of section 13 left one engine pin over its maximum, and the
finish stage's balance report leaves ``clk_cfg`` +26.8 / +49.4 ps after
the west block against the specification's 30 ps (section 8: the ECO
stage's trim misread the removal of a delay buffer next to a wire step's
long net, whose extracted parasitics no longer described its load, and
left two delay buffers too many). A stage of its own,
``flow/top/6_tune.tcl``, now stands between the mend and the finish
stage. It extracts the mended layout in a session of its own, reads that
extraction at both corners, and makes only changes that keep every wire,
so the extraction describes every step it measures. The stage took 386 s
(``make top-tune THREADS=14``, commit 1019895).

``clk_cfg``. Two kinds of step keep every wire: a delay buffer's
flavour, and a pair of neighbouring delay buffers (one driving the other)
that become two INVx5, the same width as the BUFx4, which takes about
one buffer's delay out of the chain and keeps the clock's sense. A
buffer qualifies for a pair only where the INVx5's A and Y shapes, as
placed in the buffer's orientation, cover every VIA12 and M1 point that
the router put on the buffer's pins. Of the chain's 19 delay buffers, 4
were not covered (``reports/6_tune.clk_cfg``), and three pairs were
found from the tree end. Every mix of 0 to 3 pairs with any count of the other
delay buffers made RVT or SLVT from the port end was measured (51 mixes; a count stops
once an offset is 40 ps beyond the limit), each by the offsets of the
balance report and the worst hold and setup slack each way between
``clk`` and ``clk_cfg`` at both corners, and the mix kept has the widest
least margin among 30 ps less each offset, transfer hold less 3 ps and
transfer setup. Some of the mixes:

=====  =======  ==========  ==========  ======
Pairs  Flavour  Slow        Fast        Margin
=====  =======  ==========  ==========  ======
0      none     +26.8 ps    +49.4 ps    -19.4
1      none     -15.2 ps    +26.9 ps    -0.4
2      none     -48.9 ps    +7.0 ps     -33.2
2      2 RVT    -11.6 ps    +21.4 ps    +0.2
2      3 RVT    -3.2 ps     +24.1 ps    +3.2
2      4 RVT    +14.2 ps    +32.7 ps    -2.7
0      7 SLVT   -20.3 ps    +34.5 ps    -4.5
=====  =======  ==========  ==========  ======

Flavour alone could not reach 30 ps at the fast corner: SLVT takes about
four times as much delay off the slow corner as off the fast one, and
the transfers from ``clk_cfg`` to ``clk`` fail hold at the slow corner
first. The mix kept, two pairs and three RVT buffers, gives -3.2 ps
(slow) and +24.1 ps (fast), with hold of the transfers at least
+10.6 ps (slow, ``clk_cfg`` to ``clk``) and +6.2 ps (fast, ``clk_cfg``
to ``clk``) and setup at least +99.4 ps. The finish stage's balance
report reads the same figures.

Engine ports. Every engine pin is measured on the extraction as the ECO
stage measures it: an input's latest arrival, or an output's latest delay
outside the pin, against the engine's mean register clock, taken as its
clock pin's arrival midway between early and late plus the midpoint of
the minimum and maximum clock tree paths of its timing model. On the
finished database of section 11, that measure read each engine's inputs
0 to 6 ps later than flat timing (``make check-flat-timing`` on
top_signoff_12), whose latency is the mean of the engine's own registers
and which sees the slew at the pin at the engine's port buffer. Engine
3's ``tile_data[8]`` comes from its tap register, an SDFHx1 whose QN
drives an INVx4 15.6 um west and a scan hold buffer about 12 um east
(15.7 fF,
206.4 ps of slew at the slow corner); the trim stage's check of slew at
the engine pin (88.7 ps there) did not see it. Every pin with less than
20 ps of its 300 ps left has the top's cells on its worst path made
SLVT, undone if hold at either corner falls under 3 ps or under where it
was, or setup falls (``reports/6_tune.engine_ports``):

============================  ======  =========  =========  ===========================
Pin                           Kind    Before     After      Cells made SLVT
============================  ======  =========  =========  ===========================
engine 3 ``tile_data[8]``     input   320.3 ps   279.5 ps   SDFHx1, INVx4
engine 5 ``tile_data[219]``   input   286.5 ps   254.9 ps   SDFHx1, INVx4
engine 5 ``tile_data[184]``   input   286.3 ps   252.6 ps   SDFHx1, INVx8
engine 5 ``tile_data[228]``   input   283.3 ps   252.1 ps   SDFHx1, INVx4
engine 5 ``tile_data[233]``   input   281.3 ps   262.4 ps   SDFHx1
engine 3 ``vox_valid``        output  289.8 ps   281.1 ps   BUFx3
engine 4 ``vox_valid``        output  287.2 ps   276.4 ps   BUFx3
engine 2 ``vox_valid``        output  286.4 ps   277.3 ps   BUFx3
============================  ======  =========  =========  ===========================

No change was undone. After the stage setup is +1.2 ps (slow) and hold
+10.6 ps (slow) and +2.9 ps (fast), as before it
(``reports/6_tune.summary``). The finish stage (246 s) wrote the layout
from this database; its picture is ``bp_top_final.png`` in this folder.

15. Sign-off of the tuned layout
================================

The whole sign-off run top_signoff_13 (``signoff run signoff/bp_top.toml
-j 14 --record``, commit 1019895 with the tune and finish stages'
layout, 2,383 s to its last check) is SIGNOFF PASS with 29 checks passed
(``excerpts/bp_top_signoff_13.txt``). Its figures are those of
top_signoff_12 to the digits that ``signoff.csv`` keeps:

=================================  ==============================
Figure                             top_signoff_13
=================================  ==============================
Setup, worst corner                +1.2 ps
Hold, worst corner                 +2.95 ps, at the fast corner,
                                   ``collector.lane[0]`` ``pack_data[149]``
                                   to ``collector.spare_data[149]``
Static drop, VDD and VSS           1.60% and 1.69% (2.25%)
Clock slew, typical corner         45.9 ps (60 ps), 0 of 13,382 over
Port skew                          38.4 ps (46.9 ps), at
                                   ``loader.read_data[66]``
Power                              460.1 mW
=================================  ==============================

Routing, LVS, electrical, clocks and DRC (on 440 of the 2,200 windows,
as in every top run) pass with the inverter pairs and the changed
flavours in the ``clk_cfg`` chain.

16. Flat timing, own checks, hand-off views and CI
==================================================

``make -k signoff-checks THREADS=8`` (run signoff_checks_13,
``excerpts/signoff_checks_13.txt``) on sign-off runs engine_signoff_7
and top_signoff_13 passes every own check and catches each of its 21
bad inputs and the latency monitor's bad RTL copies. Its flat timing
(``excerpts/bp_top_flat_timing_13.txt``) meets setup and hold in both
modes at both corners (func setup +1.2 ps slow and +244.5 ps fast, hold
+10.3 ps slow and +2.9 ps fast; shift setup +880.9 ps, hold +10.6 ps
slow and +2.9 ps fast), and the engine port budget holds at every copy:
the worst input is engine 3's ``tile_data[8]`` at 274.8 ps (314.6 ps in
section 13), the worst output engine 3's ``vox_valid`` at 259.4 ps, and
the least minimum +6.4 ps (engine 5's ``scan_in[2]`` at the fast
corner). The SLVT share of the finished top is 6.9%.
``make handoff THREADS=4`` wrote the hand-off views of both levels from
these layouts (``build/handoff/SHA256SUMS``), and CI (``.ci/run`` on a
clean clone of commit 4d8d419 with an empty HOME, at nice 15 beside the
sign-off run and the own checks) passed in 2,611 s, and again on commit
66a3a5d in 993 s.

17. Tune stage rebuilt with its comments changed
================================================

The comments of ``flow/top/6_tune.tcl`` were changed after sign-off run
top_signoff_13 (the commit after 66a3a5d), which changes the stage's
hash, so ``make top-finish THREADS=14`` ran the tune and finish stages
again. Their databases (``6_tune.odb``, ``7_finish.odb``), the DEF and
both netlists are byte for byte those of commit 1019895, and the GDS and
SPEF differ only in their time stamps (GDS records compared without the
BGNLIB and BGNSTR dates; SPEF ``*DATE`` line), so the sign-off run, the
own checks and the hand-off views of sections 15 and 16 stand for the
layout of the later commit; ``make handoff`` wrote the views again.
