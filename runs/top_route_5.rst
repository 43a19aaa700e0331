.. ===========================================================================
.. top_route_5.rst    Top detailed route, ECO stage and finish
.. ===========================================================================

===============================================
Run top_route_5: Top detailed route, ECO, finish
===============================================

1. Run
======

This run finishes the top of run top_route_4 (RTL of commit 0f3336d). Its
placement, clock tree and global route are those of run top_route_4, and
``make top-finish THREADS=14`` restarted the route stage from the saved
global-route database (commit 1d86387), whose stamp matched the clock
tree stage's and the scripts'. The restart saved the 25 minutes of global
route and repair. The ECO stage followed in the same make run, and was
then changed and run again (section 3). The second ECO stage was stopped
in its detailed route, so this run has no finished top and no sign-off
run.

2. Detailed route
=================

Detailed routing ran its six passes (0 to 5) on 14 threads in 2 h 49 min,
with a peak of 28.8 GB. The passes are given in the following table, from
``logs/6_route.log``.

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      27,100      38.4 min
1      3,257       50.8 min
2      2,460       37.1 min
3      196         26.0 min
4      38          11.3 min
5      25          2.1 min
=====  ==========  ==========

The 25 violations left (``reports/6_route.drc.rpt``) are all on M3 and all
against ``VSS``: 19 spacing and 6 shorts. Twenty-three lie in the west
block, in columns about 10.8 um apart (x of 14.4, 25.4, 36.2, 47.1, 68.6
and 79.5 um), and two in the corridor under the engines (x of 489.7 and
522.0 um). Each column lies under an M7 ``VSS`` strap (10.8 um pitch),
where the via stack from every ``VSS`` rail up to the strap leaves an M3
pad 0.51 um wide on every other row (read from the routed database at
four of the markers). Run top_route_3 left 19 of the same kind.

With wires estimated from the global routes on the detailed-routed
database (``reports/6_route.summary``), setup is +10.3 ps at the slow
corner, and hold -44.8 ps slow and -48.1 ps fast. The wire length is
740,252 um with 797,544 vias.

3. ECO stage
============

The first ECO stage extracted the routed database and read its
parasitics at both corners (``reports/6_eco_before.summary``): setup
-30.0 ps slow, hold -59.9 ps slow and -56.2 ps fast. It repaired 116 slew
and 2 capacitance misses with 115 buffers and 4 resized cells at a
margin of 10%, setup at 8 endpoints by 7 threshold-voltage swaps (worst
+5.6 ps, at ``engine_column[5].engine_vox_hold``), and hold at 1,473
endpoints with 4,755 delay buffers (worst +5.0 ps). The hold-mend step
then found no endpoint under 3 ps. After legalisation, 4,888 cells were
new or resized and 8,153 nets lost their wires.

Two faults showed:

- The ``clk_cfg`` trim measured one delay buffer at 15.0 ps (slow) and
  4.0 ps (fast), predicted 26.4, 21.9 and 8.2 ps in its three rounds,
  and ended at -59.7 and -47.3 ps. Each buffer was inserted on the long
  net from the last delay buffer into the tree, which dropped that net's
  extracted parasitics, and each removal merged two extracted nets, so
  every step had a different effect. The trim now adds buffers between
  the last two delay buffers and takes one from the middle of the run,
  on nets a few microns long, and leaves the wire steps as routed
  (commit 53c2fc2).
- Detailed routing stopped at once on DRT-1231 (no access point for
  ``collector.lane[0].collector_lane.pack_data[58]$_DFF_P_/SE``, a pin of
  an untouched scan-enable net). The stage's retry looked the instance up
  without the escapes that the database keeps in its names and failed.
  It now uses the name as the log gives it.

The stage was run again from the routed database with both changes.

The second ECO stage (commit 53c2fc2) started from the same figures. The
trim measured one delay buffer at 25.3 ps (slow) and 14.7 ps (fast) from
a start of -22.9 and +19.7 ps. It took two buffers out (to -58.9 and
-13.3 ps, further than the measured step predicted, since a removal
still merges two extracted nets) and added two back, and ended at -8.2
and +16.1 ps, within the specification's 30 ps at both corners. Repair
then gave the same design and setup results as in the first stage, and
mended hold at 1,448 endpoints with 2,454 delay buffers (worst +5.0 ps
at ``collector.spare_data[186]``, a scan input). In all 2,584 cells were
new or resized and 4,984 nets lost their wires.

Detailed routing stopped once more on DRT-1231 at the same scan-enable
pin. The retry destroyed the wires of its net (``net12981``, 55 pins),
and the second attempt passed pin access. Its first pass left 10,024
violations in 40.2 minutes of routing (46 minutes with pin access), with
a peak of 32.2 GB. The stage has no bound on its passes, and the route
stage's bound exists because an unbounded stubborn-tile pass once ran out
of memory, so the stage was stopped there. The ECO stage now bounds its
passes in the same way (commit a033b9a).

The bounded stage was started once more from the routed database (commit
950bc84). Its trim, repair and first pass repeated the second stage's
figures exactly (10,024 violations after pass 0), and its second pass
stood at 8,192 violations after 20% of the die in 8.5 minutes, against
3,257 after the route stage's whole second pass from 27,100. At that rate
its six passes would have ended after the time left for the run, so it
was stopped as well, and the routed database of section 2 stays the last
saved one.

4. Result
=========

The top of the changed RTL is routed in detail with 25 violations, and
on its extracted parasitics setup misses by 30.0 ps at the slow corner
and hold by 59.9 ps (slow) and 56.2 ps (fast) before repair
(``reports/6_eco_before.summary``). Repair on those parasitics meets
setup (+5.6 ps) and hold (+5.0 ps) and brings ``clk_cfg`` within 30 ps
of the west block, but routing its 2,454 hold buffers is a second
detailed route of the whole top. The figures below are the flow's own.

=================================  ============  ============  ==============
Figure                             Route stage   ECO, before   ECO, repaired
=================================  ============  ============  ==============
Setup, slow                        +10.3 ps      -30.0 ps      +5.6 ps
Hold, slow                         -44.8 ps      -59.9 ps      n/a
Hold, fast                         -48.1 ps      -56.2 ps      +5.0 ps
``clk_cfg`` offset, slow / fast    n/a           -22.9 / 19.7  -8.2 / 16.1
Detailed-route violations          25            n/a           10,024 after
                                                               pass 0
=================================  ============  ============  ==============

The route stage's figures are estimated from the global routes on the
routed database, the ECO's from the stage's own extraction. The worst
hold path before repair at the fast corner in the ``clk`` group is the
scan hop from ``engine_column[0].column_select`` to
``engine_column[0].column_data[76]`` (-33.9 ps), across the two clock
gates named in run top_route_4's record.

5. Next
=======

- Hold: the tree stage repairs hold at a margin of 5 ps on placement
  estimates, and routing then took about 60 ps from 1,448 endpoints. A
  margin that covers the routing loss at the tree stage, where each
  buffer costs no route, would leave the ECO stage a few buffers instead
  of 2,454.
- The M3 violations against ``VSS`` under the M7 straps: the grid's
  ``add_pdn_connect -layers {M2 M7}`` (``flow/top/3_pdn.tcl``) puts a via
  stack at every crossing of a rail and a strap, 10.8 um apart along each
  rail. Fewer stacks in the west block, or a rail-to-strap connection
  that leaves M3 free, should come ahead of the next detailed route.
- The clock trunk and the clock gates shared across regions, as in run
  top_route_4's record.
