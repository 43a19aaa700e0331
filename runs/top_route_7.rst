.. ===========================================================================
.. top_route_7.rst    Top rebuilt with the hold mend on global routes
.. ===========================================================================

======================================================
Run top_route_7: Top with the hold mend before routing
======================================================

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

==========================  ====================  ====================
Figure                      Global route          After repair and
                            (before repair)       the mend
==========================  ====================  ====================
Setup, slow                 -10.9 ps              -4.0 ps (1 endpoint)
Hold, slow (TNS)            -43.4 ps (-4.25 ns)   -19.3 ps (-0.30 ns)
Hold, fast (TNS)            -47.4 ps (-6.74 ns)   -4.7 ps (-0.006 ns)
Instances                   67,596                76,043
==========================  ====================  ====================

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

7. ECO stage, first attempt
===========================

The ECO stage (commit 2195403) started at 21:17 and was ended with its
machine in the second pass of its detailed route (first pass 14,325
violations). Up to the route (``logs/6_eco.log``):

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

8. ECO stage, second attempt
============================

The machine came back with the build folder, so the ECO stage ran again
on the same routed top (``make top-finish THREADS=14``, flow of commit
0a1a74f with the change below). The 202 route-stage markers at the
south-west corner stand at the M3 pads of the first two straps' via
stacks, and the ECO's detailed route is a route of the whole top (its
first pass took 16 minutes against the route stage's 19, with the same
progress of violations), so taking out only the stacks that touch a
marker would move the markers to the next stack along the strap. The
stage took out the M2-M3 and M3-M4 cuts of every grid stack within 3 um
of any of the route stage's 224 markers: 600 cuts
(``reports/6_eco.stacks``). Trim and repair repeated section 7
exactly (447 cells, 2,495 nets), and pin access stopped on the same two
pins.

=====  ===========
Pass   Violations
=====  ===========
0      13,967
1      4,831
2      4,672
3      3,139
4      3,057
5      3,049
6      3,048
=====  ===========

Passes 5 and 6 took 4 s of processor time each: the router found nothing
it could rip up. Of the 3,048 markers, 2,621 lay in the south 50 um of
the strip along its whole length and 880 in the 50 um square at the
south-west corner; 594 name a clock net, among them 100 at the clock's
padding buffers (``clock_pad_*``, 62 of them M1 spacings to the rail),
cells that had not moved (their placement in ``6_route.odb`` and
``6_eco.odb`` compared). The finish stage's extraction gave setup
-76.1 ps at the slow corner and hold -26.2 ps at the fast corner (TNS
-1.54 ns). With kept wires, the ECO's route was worse than the route
stage's from the guides (224), and in run top_route_6 it had ended at
1,515.

9. ECO stage, third attempt: every wire routed again
====================================================

The ECO stage then destroyed the wires of every signal net (70,941), so
that its detailed route works from the guides as the route stage does,
and kept the 600-cut change of section 8 (commit of this record, flow
``flow/top/6_eco.tcl``). The stage took 5,799 s; no pin-access stop
occurred.

=====  ========================  ==========================
Pass   Violations, this attempt  Route stage (section 6)
=====  ========================  ==========================
0      31,709                    33,592
1      4,902                     5,766
2      4,483                     5,345
3      330                       967
4      34                        400
5      26                        246
6      23                        224
=====  ========================  ==========================

The 23 markers left (``reports/6_eco.drc.rpt``) are spread over the
west block: 12 M3 spacings and 8 M3 shorts between a signal wire and
the M3 pad of a grid stack, and 3 rechecks on one scan-enable net
(``net13053``). None lies at the clock's padding. The finish stage
(201 s) then gave, on its own extraction (``reports/7_finish.summary``):

=====================  ================  ===============
Figure                 Slow              Fast
=====================  ================  ===============
Setup WNS (TNS)        -62.0 (-74.2) ps  +154.5 ps
Hold WNS (TNS)         +4.5 ps           -26.3 ps (-1.55 ns)
``clk_cfg`` offset     +34.3 ps          +53.4 ps
=====================  ================  ===============

The setup misses are the inputs ``m_axi_rdata[105]`` (-62.0 ps) and
``[94]`` (-12.2 ps), whose paths hold nine buffers, most of them
already SLVT, between the port and ``loader.read_data``. The hold misses
are all clk-to-``clk_cfg`` paths: the trim had measured the offset at
-7.1 and +15.1 ps on the route stage's wires and estimates for its new
nets, and the route of every wire moved it by about +40 ps at both
corners (by about 45 ps in run top_route_6).

10. Sign-off run top_signoff_3
==============================

``signoff run signoff/bp_top.toml -j 14 --record`` on this finish (33
minutes, signoff 1.6d; ``excerpts/bp_top_signoff_3.txt``): SIGNOFF FAIL,
22 checks passed (DRC, gate-level simulation, mutants, equivalence,
grid, crossings and the rest), ``ir`` and ``parasitics`` failed, and
``routing``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` open
under their pending rows.

- ``parasitics`` failed only because nothing failed under its pending
  row any more (the 2 unrouted ``clk_cfg`` nets of run top_signoff_2 are
  gone); the row is removed.
- ``slack``: setup -58.0 ps at 2 endpoints (``m_axi_rdata[105]``,
  slow); hold -26.3 ps at 97 endpoints (fast) and -8.2 ps at 8
  (typical), all clk-to-``clk_cfg``, worst
  ``reset_control.state[1]`` to ``regfile.main_busy_seen``.
- ``routing`` and ``lvs``: 12 M3 spacings and 8 M3 shorts between
  signal wires and grid pads, the router's own markers of section 9;
  LVS names 2 of the shorts (VDD to ``_22631_``, VSS to ``_03484_``,
  ``_04880_`` and ``_09110_``).
- ``ir``: VDD 2.67% at (1.3, 25.7) um and VSS 3.39% at (88.6, 86.4) um,
  against 2.25%; run top_signoff_2 passed. Both points lie where
  section 8 took out grid cuts, so the 600 cuts that took the route from
  224 markers to 23 cost the rails of the west block their nearest
  straps.
- ``electrical``: 9 pins over the 320 ps slew limit at the slow corner,
  worst 370.9 ps at ``wire13990/A`` and 367.4 ps at
  ``engine_column[5].engine_tile_data[39]``, on long tile-bus nets to
  engine 5.
- ``clocks``: port skew 51.7 ps against 46.9 ps at one port register
  (``collector.lane[1].collector_lane.pack_data[122]``), and clock slew
  75.0 ps against 60 ps at the typical corner on 6 pins of the scan
  stages under engine 3.
- Power 460.4 mW for the strip, each engine counted at its own run's
  73.02 mW.

11. Trim stage
==============

A new stage between the ECO stage and the finish
(``flow/top/6_trim.tcl``, ``make top-trim``) extracts the ECO's route
and makes only changes that keep every wire as routed: threshold-voltage
swaps, whose footprint and pins are the same in every flavour, and the
removal of grid pads. Four trial passes ran by hand in a copy of the
build folder while run top_signoff_3 read the finished top: the first
chose the ``clk_cfg`` count by the offsets alone and took the slow
corner's offset to -55.3 ps, the second chose it by the slacks as below,
the third found no hold candidate (it asked pins for a property they do
not have), and the fourth stopped on the script edited as it started.
The first pass by make stopped on an abort inside OpenSTA
(``PathExpanded``, reading a path's points after a pin's slack had been
read), which the stage now avoids by listing every path's pins first;
the second pass by make (``make top-finish THREADS=14``) is the one
recorded here.

- ``clk_cfg``: LVT to SLVT on one delay buffer in the middle of the chain
  took 3.8 ps off the slow corner's offset and 0.9 ps off the fast one's
  (trial), so no count brings both to zero. The buffers become SLVT one
  at a time from the port, and the count with the best hold at both
  corners is kept (``reports/6_trim.clk_cfg``): 8 of 19, with the offset
  from +34.3 / +53.4 ps to -16.9 / +37.5 ps (slow / fast) and hold from
  +4.5 / -26.3 ps to -6.5 / -10.4 ps; with more buffers the slow
  corner's clk_cfg-to-clk paths fail faster than the fast corner's
  clk-to-clk_cfg paths recover.
- Hold: the cells of each failing path, other than clock cells and those
  with under 40 ps of setup, go one flavour slower, two a path and a
  round (``reports/6_trim.hold``): -6.5 / -10.4 ps, then -6.0 / -6.6,
  +0.1 / -1.2 and +0.1 / +0.1 ps after three rounds, with 142 cells;
  setup stayed at -62.0 / +154.5 ps.
- Slew (trial only): making the drivers of the nets over 95% of the
  limit SLVT took 12 pins to 11 and left the worst (370.9 ps) as it was,
  since the tile-bus nets to engine 5 are set by their wire; the stage
  does not do it.
- Grid: the 20 M3 supply markers of the ECO's route each lost the
  M2-M3 and M3-M4 cuts of the stack under them, 40 cuts
  (``reports/6_trim.stacks``).

The finish stage's extraction then gave setup -62.0 ps at the slow
corner (TNS -74.2 ps, the two ``m_axi_rdata`` inputs) and hold +0.1 ps
at the slow and the fast corner (``reports/7_finish.summary``).
12. Sign-off run top_signoff_4
==============================

``signoff run signoff/bp_top.toml -j 14 --record`` on the finish of
section 11 (35 minutes; ``excerpts/bp_top_signoff_4.txt``): SIGNOFF
FAIL, 23 checks passed, among them ``routing``, ``lvs``, ``drc`` (440
sampled windows), ``parasitics``, ``gatesim`` and ``mutants``; ``lvs``
and ``routing`` failed only because nothing failed under their pending
rows any more (no short, no open net, no routing rule broken), and those
rows are removed; ``slack``, ``electrical``, ``ir`` and ``clocks`` are
open under their rows.

- ``slack``: setup -58.0 ps at the 2 ``m_axi_rdata`` endpoints of
  section 9 (slow corner, TNS -66.3 ps); hold +0.075 ps at its worst, met
  at the slow, typical and fast corners (-26.3 ps fast in run
  top_signoff_3).
- ``electrical``, ``ir`` and ``clocks``: as in run top_signoff_3 (9 slew
  pins, worst 370.9 ps; VDD 2.67% and VSS 3.39%; port skew 51.7 ps at one
  register and clock slew 75.0 ps on 6 pins at the typical corner); the
  40 cuts of the trim stage did not move the IR figures by more than
  0.01%.
- Power 460.4 mW for the strip, as before.

With the ``lvs`` and ``routing`` rows removed from ``signoff/pending``,
run top_signoff_5 (the same command with ``--out
build/signoff/top_signoff_5``, commit bf53995, same layout) gave SIGNOFF
OPEN with 25 checks passed and the same figures
(``excerpts/bp_top_signoff_5.txt``).

13. Next
========

- The grid: every rail has a via stack with a 0.5 um M3 pad under every
  M7 strap, 5.4 um apart along the strip, and the crowded west block
  needs those M3 tracks; taking the pads out after the fact cleared the
  route and cost the IR limit. A grid built so that the stacks leave M3
  tracks free in the west block (fewer, wider stacks there, or rails
  joined to M4 straps that the stacks land on) is to be tried at the
  floorplan, judged by the route stage's markers and the IR check
  together.
- The two ``m_axi_rdata`` inputs: their paths hold nine buffers between
  the port and ``loader.read_data``, most put in for hold by the tree
  stage and the route stage's mend, and lose about 90 ps from global
  route to extraction at the crowded corner (section 7); why hold needs
  so many there (the input's minimum delay of 0 ps against the clock's
  mean arrival, with 5% derating on a 1 ns insertion) is to be read
  before the next route.
- The tile-bus nets to engine 5: a repeater on each of the nets over the
  slew limit, in the route stage, with the 300 ps engine budget as its
  target.
- The ``clk_cfg`` offset: the ECO stage's route moves it by about 40 ps
  at both corners; the trim stage can only take it down at the slow
  corner. Trimming after the route by delay buffers needs a route of
  their few nets that keeps the rest, which OpenROAD's detailed router
  does not do here.
- The clock insertion is still about 1,050 ps at the slow corner in
  every region.
