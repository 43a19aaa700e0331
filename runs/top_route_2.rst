.. ===========================================================================
.. top_route_2.rst    Top clock regions, layout pass to GDS
.. ===========================================================================

=========================================
Run top_route_2: Top to GDS
=========================================

1. Run
======

The placed top of run top_route_1 (commit b6e6218) was taken through a new
clock tree stage, global and detailed routing and the finish. Two tree
stages were run from it: tree A with the flow of commit 67e3e6b, and tree B
with that of commit de3470d, which answers what global routing showed of
tree A. The top read the engine views of run engine_route_2 up to routing;
its LEF is the same as that of run engine_route_3, and the finish merged
the GDS of run engine_route_3.

2. Clock regions
================

The tree is now built in regions (specification, section 6.4). Each
region is padded to a common target set by the last engine's pin plus
the engine's insertion delay, and the balance after tree A is given in the
following table (``reports/5_cts.balance``).

==============  ==============  ===============  ==============  ==============
Region          Slow, before    Slow, after      Fast, after     Delay buffers
==============  ==============  ===============  ==============  ==============
West block      394.2 ps        1,069.9 ps       644.3 ps        21 and 2
Column 0 taps   522.7 ps        1,003.1 ps       590.4 ps        21 and 4
Column 5 taps   888.3 ps        1,021.4 ps       670.0 ps        3 and 4
Engine 0 pin    235.5 ps        707.5 ps         411.3 ps        18
Engine 5 pin    707.7 ps        707.7 ps         469.5 ps        0
==============  ==============  ===============  ==============  ==============

At the slow corner every engine's registers meet its taps within 24 ps,
against 104 ps in run top_route_1, and the register tree spans 933 to
1,104 ps, against 772 to 1,330 ps. The delay buffers scale between the
corners more than the trees do, so at the fast corner the columns stand
up to 54 ps before the west block.

``clk_cfg`` was brought to +9.9 ps at the slow corner and +42.9 ps at the
fast one, against 30 ps. The measured effect of a delay buffer changed as
buffers were added, so the two-element solve stopped short. The ECO stage
trims this on extracted parasitics by taking out wire steps and adding or
taking out delay buffers.

3. Timing at the tree and at global route
=========================================

The figures are given in the following table. Hold repair at the tree
ran with the 20 ps margin of the engine flow. Since every scan hop is a
hold path, 13,369 endpoints were under that margin, and repair stopped at
its buffer limit with 9,370 hold buffers. Tree B was run with a 5 ps
margin.

=====================  ===========  ==========  ==========  ===========
Step                   Setup slow   Hold slow   Hold fast   Instances
=====================  ===========  ==========  ==========  ===========
Tree A, repaired       +10.8 ps     -124.0 ps   -102.2 ps   68,346
Tree A, global route   -349.8 ps    -248.1 ps   -245.0 ps   68,346
Tree B, repaired       +10.9 ps     -67.6 ps    -76.5 ps    65,259
Tree B, global route   -285.6 ps    -91.5 ps    -118.2 ps   65,259
=====================  ===========  ==========  ==========  ===========

Global routing of tree A showed its trunk at one clock buffer for each
engine with 250 ps of slew on each routed segment: the tree stage's
timing repair had taken out the repeaters that the tree builder had put
on them. Tree B puts a buffer of its own half a pitch before each engine,
keeps every region buffer and its net from repair, and routes clock nets
on M4 to M7. Its trunk then takes about 97 ps an engine pitch at the slow
corner.

The worst paths of tree B at global route are the tile bus from the
loader's output register to the taps of engine 5, about 850 um, which
take 950 ps of data path through the repeaters placed at placement, on
segments of up to 330 ps of slew. The result returns are the next group.
These need rebuffering for their routed layers, and the specification's
plan of repeated M6 for this bus is not yet met by the router's layer
choice.

One global route of tree B was repeated in a scratch session with the
router's critical-net layer assignment (``-critical_nets_percentage 10
-resistance_aware``) and repair_design after it. Setup at the slow corner
was -233.3 ps (TNS -12.0 ns) and hold -43.0 ps slow and -46.8 ps fast,
against -285.6 ps and -118.2 ps. The tile bus is still the worst path:
the repeaters placed at placement stand about 150 um apart, with 275 ps
of slew at each BUFx10 input and about 90 ps of wire a segment. Closing it
needs those nets rebuffered at about half that spacing on M6, which is
the next step for this bus, and was not run.

4. Routing and finish
=====================

The per-layer derating of global routing moved demand off M2 (409,642 to
293,104) onto M4 to M6, and left the same single gcell over capacity at
the engine 0 edge. Detailed routing of tree A without timing repair
(``SKIP_REPAIR``) was run as a layout pass to reach GDS and the sign-off
run, on eight threads. The violations after each pass are given in the
following table.

==========================  ==========  ===========
Pass                        Violations  Time
==========================  ==========  ===========
0                           20,866      37 min
1                           3,282       51 min
2                           2,765       39 min
3                           237         24 min
4                           51          8 min
5 to 7 (guide tiles)        28          5 min
8 (stubborn tiles)          28          over 36 min
==========================  ==========  ===========

The first pass had 22,532 violations in run top_route_1, so the derating
took off about 7%, and M2 still held most of them (4,470 end-of-line
keep-out and 3,324 recheck markers). The router stalled at 28 violations,
and in its stubborn-tile pass its memory grew from 24 GB to 49 GB, at
which the kernel ended it (out of memory, 09:55). No routed database was
written, so this run has no GDS, no finish stage and no sign-off run.

The route stage now saves the globally routed database
(``6_route_grt.odb``), so that detailed routing can be restarted alone. The
next pass needs the tile bus rebuffered (section 3), tree B, and a
detailed route with a bounded number of passes and room in memory, on a
machine with nothing else running beside it.
