.. ===========================================================================
.. top_route_7.rst    Top rebuilt with the hold mend on global routes
.. ===========================================================================

=====================================================
Run top_route_7: Top with the hold mend before routing
=====================================================

1. Run
======

The build folder of run top_route_6 was lost with its machine before its
sign-off run had finished (``top_route_6.rst``, section 5), so both
levels were built again by make from the sources on a new machine. The RTL
is that of runs top_route_4 to top_route_6 (commit 0f3336d); the flow is
that of commit 2195403, whose route stage now mends hold on global routes
before the detailed route (section 5).

- ``make engine-finish engine-abstract THREADS=8`` (run engine_route_5,
  commit 7d0a65e, engine flow unchanged since run engine_route_4);
- ``make engine-abstract-placed top-place THREADS=6`` with the placed
  engine's views, while the engine routed;
- ``make top-finish THREADS=14`` from the tree on, with the finished
  engine's views. A first pass of the route stage (commit 1c1864b) was
  stopped inside its hold mend (section 4), and the tree stage ran twice
  more, since the mend's procedure sat in a file that the tree stage's
  stamp reads; commit 2195403 moved it to ``flow/top/hold_mend.tcl``.

2. Engine
=========

Run engine_route_5 repeated run engine_route_4 exactly at 8 threads:
detailed routing went from 11,035 violations through 1,372, 934 and 20 to
0, the ECO stage touched 2 cells and rerouted 3 nets, and the extracted
engine has setup +20.8 ps at the slow corner, hold +4.7 ps at the fast
corner and a latency of 323.7 ps (``reports/7_finish.corners``), as in
the layout that run engine_signoff_6 signed off. The stage times were
57 s for synthesis, 11 s for the floorplan, 34 s for the grid, 316 s for
placement, 172 s for the clock tree, 1,704 s for routing, 2,574 s for the
ECO stage and 130 s for the finish, with the top's placement sharing the
machine.

3. Top placement and tree
=========================

The top's placement repeated run top_route_4's (``4_place.summary``:
48,994 instances, 13,214 scan flops, west block at 37.8% and corridor at
7.0%, setup met by +0.1 ps with ideal clocks) in 793 s. The tree stage
(1,558 s) padded every region to 1,047.7 ps at the slow corner, as before,
and left setup at +13.6 ps and hold at -66.1 ps slow and -88.2 ps fast
(TNS -3.73 and -10.03 ns) on placement estimates
(``reports/5_cts.summary``), again as in run top_route_4.

4. Global route and the first hold mend
=======================================

Global routing left no gcell over capacity. On its parasitics
(``reports/6_route_grt.summary``) setup was -10.9 ps at the slow corner
and hold -43.4 ps slow and -47.4 ps fast (TNS -4.25 and -6.74 ns).
Repair fixed 158 nets for slew and capacitance with 191 buffers and one
resized cell, and took setup to +10.1 ps with 60 resized cells, 3 buffers
and 9 pin swaps.

The mend of commit 1c1864b then gave each endpoint under 15 ps (the hold
margin and the 10 ps lost from global route to extraction) delay buffers
in front of its pin. In 24 minutes it had listed 3,098 endpoints and put
in 3,966 buffers, leaving 118 endpoints with under 100 ps of setup to the
ECO stage, and it had reached only the endpoints at 10.3 ps of the slow
corner's list, so it was stopped. A trial on the tree's database
measured the cause: 50 ``insert_buffer`` calls took 34.9 s on global-route
parasitics, with or without slack reads between them, and 0.12 s on
placement parasitics, and a new global-route estimate of the whole top
took 8.7 s. Commit 2195403 reads every slack on the global routes first,
then switches to placement estimates for the insertions, and estimates on
the global routes again after the incremental route of each round.

5. Hold mend on global routes
=============================

The route stage of commit 2195403 ran from the tree of section 3 (tree
stage again 1,070 s). Global routing, the repair of slew and capacitance
and the setup repair gave the same figures as in section 4. The mend's
rounds then gave the following, each after the incremental route of the
round before (``logs/6_route.log``, ``reports/6_route.hold_mend``):

=====  =========================  ==================  ==============
Round  Endpoints under 15 ps      Kept for setup      Delay buffers
=====  =========================  ==================  ==============
0      7,007                      140                 7,895
1      449                        137                 315
2      179                        136                 43
3      136                        136                 0
=====  =========================  ==================  ==============

The 8,253 buffers took the west block from 37.8% to 47.2% and left no
gcell over capacity. On global-route parasitics
(``reports/6_route_repaired.summary``):

==========================  ==================  ==================
Figure                      Global route        After repair and
                            (before repair)     the mend
==========================  ==================  ==================
Setup, slow                 -10.9 ps            -4.0 ps (1 endpoint)
Hold, slow (TNS)            -43.4 ps (-4.25 ns) -19.3 ps (-0.30 ns)
Hold, fast (TNS)            -47.4 ps (-6.74 ns) -4.7 ps (-0.006 ns)
Instances                   67,596              76,043
==========================  ==================  ==================

The hold left is at the 136 endpoints whose setup is under 100 ps, which
the mend does not touch: 96 of them are the column registers of the tile
bus under engine 0 (``engine_column[0].column_data``, from
``loader.weights``, worst -19.3 ps at the slow corner), 25 are
``collector.spare_data`` and the rest address and handshake registers of
the AXI masters. They go to the ECO stage's repair, which trades setup
against hold. The one setup miss is the input ``m_axi_rdata[105]`` to
``loader.read_data[105]``, where the tree stage had put 7 hold buffers
and the mend 2 more. The mend read +226.0 ps of setup there before it put
in its 2 buffers of about 40 ps each at the slow corner, so more than its
buffers moved this path; the cause has not yet been read. The mend checks
the setup reserve before it inserts, but not what its buffers cost. The
stage's gate (no overflow, setup within 50 ps) passed, and detailed
routing started.

6. Detailed route
=================

Detailed routing started at 19:47 on 14 threads, from the saved
``6_route_grt.odb``, and ended its bounded passes at about 21:16; the
whole route stage, global route and mend included, took 6,243 s
(``logs/6_route.time``). The passes, from ``logs/6_route.log``, against
those of run top_route_5 on the same RTL without the mend:

=====  ========================  ========================
Pass   Violations, top_route_7   Violations, top_route_5
=====  ========================  ========================
0      33,592                    27,100
1      5,766                     3,257
2      5,345                     2,460
3      967                       196
4      400                       38
5      246                       25
6      224                       not run
=====  ========================  ========================

The 224 violations left (``reports/6_route.drc.rpt``) are 87 shorts, 45
end-of-line keep-outs, 40 rechecks, 29 metal spacings, 13 cut spacings, 9
end-of-line spacings and 1 cut short; 130 on M3, 34 on M4, 28 on M2 and
18 on M5, and 92 of them have ``VDD`` or ``VSS`` among their sources.
202 of the 224 lie in the 50 um square at the south-west corner of the
west block, where the loader's read-data registers take the
``m_axi_rdata`` inputs; the tree stage had already put up to 7 hold
buffers on each of those input paths, and the mend put 836 more in front
of 434 ``loader.read_data`` registers; 53 of the markers name a net of
the mend's buffers. The
route stage's estimate on global routes is unchanged by the detailed
route (``reports/6_route.summary``).

7. ECO stage, first part
========================

The ECO stage (commit 2195403) started at 21:17 and was in its detailed
route when this record was written. Up to the route
(``logs/6_eco.log``):

- The grid lost 136 via cuts under the route stage's M3 supply markers
  (``reports/6_eco.stacks``).
- Extracted before repair (``reports/6_eco_before.summary``): setup
  -96.9 ps at the slow corner (25 endpoints, TNS -375.2 ps), worst at the
  input ``m_axi_rdata[105]`` to ``loader.read_data[105]``, then -39.6 ps
  at ``m_axi_rdata[94]``; hold -36.6 ps slow (TNS -1.55 ns) and -4.7 ps
  fast (TNS -30.9 ps). Against the global-route estimate of section 5,
  slow hold lost 17.3 ps, fast hold nothing, and setup 92.9 ps on the
  input paths of the south-west corner, where the detailed route is
  crowded (section 6).
- ``clk_cfg`` trim from -19.9 / +20.4 ps to -7.2 / +15.1 ps (slow / fast)
  with 19 delay buffers.
- Repair: 128 slew and 2 capacitance misses with 131 buffers and 3
  resized cells; setup at 25 endpoints to +5.4 ps with 41 resized cells
  (31 threshold-voltage swaps); hold at 145 endpoints to +5.1 ps with 281
  hold buffers; the mend at 3 ps then found no endpoint. In run
  top_route_6 the same repair had 1,448 hold endpoints and 2,454 buffers.
- 447 cells new or resized and 2,495 nets rerouted, 1,641 of them the
  nets of 1,250 cells next to a changed one.
- Pin access still stopped twice on DRT-1231
  (``loader.queue_data[687]`` ``D`` and ``collector.beat_data[493]``
  ``SE``), so the rerouted neighbours did not prevent it; the stage
  rerouted those nets and went on, each stop costing only the pin access.
- The first pass of the detailed route stood at 12,285 violations at
  90% of the die (9,962 in the first pass of run top_route_6).

8. Next
=======

- The mend sizes its buffers by the hold it lacks and checks 100 ps of
  setup before it inserts, but not what its buffers cost: the count can
  be capped by the setup left over the reserve, at about 40 ps a buffer
  at the slow corner, once the cause of the ``m_axi_rdata[105]`` path
  (section 5) has been read.
- The 136 endpoints left to the ECO stage are mostly the tile-bus column
  registers under engine 0, where hold and setup meet from both sides
  (hold -19.3 ps with under 100 ps of setup); their clock arrival against
  ``loader.weights`` is what to read first.
- The 202 violations at the south-west corner come with the hold buffers
  on the ``m_axi_rdata`` input paths; the input delay of those ports
  (``constraints/bp_top_func.sdc``, minimum 0 ps against the clock's mean
  arrival) and the place of the buffers are what to read before the next
  route; they also cost 92.9 ps of setup from global route to
  extraction (section 7).
- The ECO's detailed route starts from about 12,000 violations although
  it reroutes about 2,500 nets; how far its passes rip up the routed top
  is what to read in its log before the next ECO.
- The ``clk_cfg`` trim is still measured before the ECO's route and
  routed after it; in run top_route_6 the route moved it by about 45 ps.
- The clock insertion is still about 1,050 ps at the slow corner in
  every region (section 3).
