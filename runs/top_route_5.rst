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
route and repair. The ECO stage and the finish followed in the same make
run, and the ECO stage was then changed and run again (section 3).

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
