.. ===========================================================================
.. top_route_8.rst    Top ECO and trim stages rebuilt on run top_route_7
.. ===========================================================================

==================================================
Run top_route_8: Top ECO stage and grid repair
==================================================

1. Run
======

Run top_route_7 left the top with setup -58.0 ps at two ``m_axi_rdata``
inputs, 9 slew pins on the tile-bus nets to engine 5, IR drop over the
limit where the ECO stage had taken out grid cuts, two clock figures and
the engines' minimum port budgets open (run top_signoff_4). This run keeps
the route stage's database of run top_route_7 (its inputs are unchanged)
and builds the ECO, trim and finish stages again by
``make top-finish THREADS=14``, in four steps:

- a trim stage with a grid repair, on the ECO database of run
  top_route_7 (section 2);
- attempt a of the new ECO stage (sections 3 and 4);
- attempt b, with the causes that attempt a showed taken out (sections 5
  to 7);
- a setup step in the trim stage on attempt b's database (sections 8 and
  9).

Partial sign-off runs (``signoff run --only``) with their own output
folders judged the first two steps; the whole sign-off runs are
top_signoff_6 (attempt b) and top_signoff_7 (the finished top).

2. Grid repair in the trim stage
================================

The ECO stage of run top_route_7 took the M2-M3 and M3-M4 cuts out of 320
grid stacks near the route stage's markers, so that some rails of the
west block were 13 um or more from their nearest stack. The trim stage
now gives each such stack single cuts again (the tech LEF's ``VIA23`` and
``VIA34``) on M3 tracks under its M4 pad that the routed wires leave free.
The stage decodes every signal net's wire and keeps its M3 segments and
via pads by 1 um bands; a track is free when no M3 shape lies on it within
120 nm of the rail and nothing ends or turns on the tracks beside it
within that reach. Chosen tracks stand three tracks apart.

An 18 by 40 nm M3 patch under each pair was tried first and taken out:
``check_placement`` in the finish stage failed on it (DPL-0010, blocked
layers, 225 flops under the patches). Without the patch the pad is 18 by
34 nm, over the deck's 504 nm2 minimum area.

On the ECO database of run top_route_7 the stage put 554 single cuts at
241 of the 320 stacks. Partial sign-off of the finished layout:

==================================  ==================  ==================
Check                               top_signoff_4       After the repair
==================================  ==================  ==================
``ir``, VDD                         2.67%               2.62% (18.3 mV at
                                                        (1.3, 25.7) um)
``ir``, VSS                         3.39%               pass
``drc``                             pass                pass (440 windows,
                                                        239 of the 241
                                                        stacks inside them)
``lvs``                             pass                pass
==================================  ==================  ==================

The VDD drop left lies on three rails (y 20.79, 21.87 and 25.65 um) west
of the first VDD strap (x 9.18 um), whose stacks found no free track.
The stage now tries such a stack again at reaches nearer the deck's rules
(57 nm on the track, 47 nm beside it).

3. ECO stage, attempt a
=======================

The ECO stage (``flow/top/6_eco.tcl``) gained four steps ahead of its
route, each on the extracted route stage:

- **Slew margin.** ``repair_design`` works to 25% under the slew limit
  (10% before), since nets that it buffered on the tile bus to engine 5
  reached 370.9 ps once routed.
- **Clock sinks.** A clock buffer beside every port register clocked more
  than 40 ps before the port registers' mean (678 registers, found as the
  ends of paths from and to the ports with budgets, with scan shift off;
  the same count as sign-off's), and beside every register more than
  60 um from its leaf buffer.
- **Input paths.** On input paths under 30 ps of setup, the hold buffer
  nearest the port taken out while the endpoint keeps 40 ps of hold.
- **Engine minimum budgets.** Delay buffers on the top's side of every
  engine pin under 5 ps of its minimum budget at either corner, counted
  from the engine's mean clock arrival (pin arrival plus the model's
  clock tree path), while the pin keeps 40 ps of setup and 30 ps of its
  300 ps maximum. This count is not flat timing's: on the database of run
  top_route_7 it read engine 0's ``scan_out`` at -98.9 ps where flat
  timing read -83.0 ps, and its maximum is taken from the engine model's
  timing, so a pin can pass it and miss the maximum in flat timing.

The stage put in 10 clock buffers, 407 repair buffers for 393 slew and 2
capacitance misses, and 328 hold buffers, took out 14 hold buffers on
input paths and put 157 delay buffers at the 69 engine pins under the target in six rounds
(``reports/6_eco.budget``; one pin, engine 0's ``vox_valid``, was kept at
-4.8 ps by its maximum). It changed 961 cells and 1,746 nets, routed every
wire again from the guides and ended at 43 markers after 7,146 s:

=====  ==========
Pass   Violations
=====  ==========
0      29,947
1      4,880
2      4,162
3      272
4      85
5      43
6      43
=====  ==========

Of the 43, 22 name ``VDD`` or ``VSS`` on M3 (the trim stage takes those
pads out), and 21 lie between signal nets within 2 um of (5.9, 18.0) um in
the south-west corner, 6 of them shorts on M2, M3 and M5.

4. Attempt a, trim and sign-off
===============================

The trim stage found setup +16.2 ps at the slow corner and hold -41.7 ps
slow and -17.1 ps fast before its swaps; 269 cells one flavour slower
left hold at +4.9 and -1.2 ps. It took out 44 grid cuts under 22 M3
supply markers and put 684 single cuts at 308 of 322 stacks, 51 of them
at the nearer reach. Partial sign-off (``--only
routing,lvs,ir,slack,clocks,electrical``):

==================  ========================  ==============================
Check               top_signoff_4             Attempt a
==================  ========================  ==============================
Setup               -58.0 ps (2 endpoints)    +3.8 ps: met at every corner
Hold                +0.1 ps                   -1.2 ps at 1 endpoint (fast)
Slew                9 pins, worst 370.9 ps    4 pins, worst 461.5 ps
                                              (``wire13990/A``)
IR, VDD and VSS     2.67% and 3.39%           2.55% (one rail), VSS pass
Port skew           51.7 ps                   89.4 ps at engine 0's
                                              ``engine_scan_in[3]``
Clock slew, TT      75.0 ps (6 pins)          102.0 ps (3 pins)
Routing and LVS     pass                      fail: 6 shorts in the
                                              south-west corner
==================  ========================  ==============================

The setup of the ``m_axi_rdata`` inputs is closed, and the grid repair
took VSS within its limit. Three causes showed in the rest:

- The south-west corner (12 by 8 um at the ``m_axi_rdata`` ports) holds
  470 hold buffers at 84% utilization, as in run top_route_7, and the
  route's signal shorts all lie there. On extracted parasitics most of
  those input paths keep far more hold than they need, since the route
  stage's mend sized them on global routes.
- The two slew misses left are nets of about 190 um between the west
  block and the corridor that ``repair_design`` drove from a BUFx2 at one
  end; routed mostly on M2 and M3 (103 um on M2 for one of them), they
  reached 461.5 and 387.8 ps where the estimate had them under 240 ps.
- The clock buffers beside registers far out on a leaf made those
  registers up to 89 ps late for the port mean and raised the clock slew,
  since each buffer still sees the long wire at its input and adds its
  own delay. The buffers on the two early port registers brought
  ``pack_data[122]`` from 58 ps to 28 ps before the mean.

5. ECO stage, attempt b
=======================

Attempt b changes the ECO stage as follows:

- The input-path step takes the hold buffer nearest the port off every
  input path with more than 40 ps of hold left after losing it, one a
  path and a round, where it drives one pin. On the database of attempt a
  it took out 241 buffers in three rounds.
- Every signal net whose farthest cell load lies more than 170 um from
  its driver gets a BUFx12f repeater midway (30 nets on the database of
  attempt a, the two slew misses among them).
- Only the early port registers get a clock buffer.

6. Attempt b, ECO stage and trim
================================

The stage put in 2 clock buffers (``pack_data[122]`` and ``[119]``, 57.1
and 48.2 ps before the port mean), 28 repeaters on nets over 170 um, 329
hold buffers in its repair, took out 243 hold buffers on input paths in
three rounds, and put 159 delay buffers at the engines' pins. It changed
995 cells and 1,980 nets and ended at 24 markers after 5,650 s:

=====  ==========
Pass   Violations
=====  ==========
0      29,160
1      4,319
2      3,476
3      194
4      47
5      24
6      24
=====  ==========

Every one of the 24 is on M3 between a signal net and a grid pad (16
spacings and 8 shorts), and no marker lies between signal nets. The trim
stage made one ``clk_cfg`` delay buffer SLVT and 182 cells one flavour
slower, which took hold from -1.0 and -10.2 ps to +4.9 and +0.2 ps (slow
and fast), took out 48 grid cuts under the 24 markers and put 686 single
cuts at 310 of 324 stacks, 59 of them at the nearer reach. Setup was
-8.3 ps at the slow corner (2 endpoints).

7. Sign-off of attempt b
========================

Run top_signoff_6 (``signoff run signoff/bp_top.toml -j 12 --record``,
``excerpts/bp_top_signoff_6.txt``) judged the layout of section 6. It
passed 25 checks and failed ``ir`` only because nothing failed under its
pending row any more; ``slack``, ``clocks`` and ``electrical`` stayed open.

=====================  ========================  ===========================
Check                  top_signoff_4             top_signoff_6
=====================  ========================  ===========================
Setup                  -58.0 ps (2 endpoints)    -8.3 ps (2 endpoints,
                                                 ``m_axi_bready`` to engine
                                                 0's ``column_data[108]``)
Hold                   +0.1 ps                   +0.2 ps
IR, VDD and VSS        2.67% and 3.39%           2.14% and 1.71%: pass
Routing, LVS, DRC      pass                      pass
Port skew              51.7 ps (1 register)      24.3 ps: pass
Clock slew, TT         75.0 ps (6 pins)          70.2 ps (1 pin)
Slew                   9 pins, 370.9 ps          6 pins, 518.4 ps
                                                 (``wire13990/A``)
Power                  460.4 mW                  460.3 mW
=====================  ========================  ===========================

The slew misses are the two long nets of section 4 again. In attempt b the
repeater step runs after ``repair_design`` and before the setup repair,
and the net that reaches ``wire13990`` is made by that later repair (a
BUFx2 at (88.8, 89.6) um driving 146.6 um of M2 and 104.9 um of M3 to
(198.8, 17.0) um), so the step did not see it. Moving the step after the
repair is the fix; it needs the ECO stage's route again (about 95
minutes) and was not run.

8. Setup step in the trim stage
===============================

The setup miss of section 7 comes from the ECO stage's hold buffers on
the fanout of ``m_axi_bready``'s register. The trim stage now makes the
cells of each failing setup path one flavour faster where their own hold
keeps 20 ps, two a path and a round, and undoes a round that takes hold
below zero. On the database of attempt b it swapped 4 cells and took
setup from -8.3 to +9.3 ps at the slow corner with hold unchanged (+4.9
and +0.2 ps), and ``make top-finish`` built the finished layout again
from it.

9. Sign-off of the finished top
===============================

Run top_signoff_7 (``signoff run signoff/bp_top.toml -j 14 --record``,
``excerpts/bp_top_signoff_7.txt``) judged the layout of section 8, with
the pending rows of ``ir`` and ``slack`` taken out. Setup is +9.3 ps at
the slow corner and hold +0.2 ps at the fast corner; IR drop, routing,
LVS, DRC, port skew and the rest pass as in run top_signoff_6.
``electrical`` (6 slew pins, worst 518.4 ps) and ``clocks`` (clock slew
70.2 ps at the typical corner on one scan stage) stay open under their
pending rows. The sign-off power is 460.3 mW.

10. Flat timing
===============

``make check-flat-timing`` on runs engine_release_1 and top_signoff_7
(``excerpts/bp_top_flat_timing_7.txt``) meets setup and hold at both
corners in both modes: func setup +9.3 ps slow and +239.4 ps fast, hold
+4.9 ps slow and +0.2 ps fast, shift setup +878.4 ps. Every engine
minimum budget is met (worst +5.9 ps at engine 3's inputs, fast corner),
where run top_signoff_4 had them down to -83.0 ps. Two maxima miss: engine
5's ``tile_data`` inputs (359.1 ps against 300 ps on 8 of 276 pins, the
long nets of section 7) and engine 1's ``vox_valid`` output (310.4 ps;
292.2 ps in run top_signoff_4). The ECO stage put no delay buffer on that
output, and which change of its repair or route lengthened the path has
not been read.

11. Next
========

- The repeater step for nets over 170 um runs before the ECO stage's
  setup repair, which made the two long nets of section 7; it is to run
  after that repair, ahead of the route (about 95 minutes of ECO route).
- The scan stage under engine 3, 93 um from its leaf buffer, needs a
  nearer leaf rather than a buffer of its own (section 4).
- Engine 1's ``vox_valid`` path to its tap register is to be read.
- The ``clk_cfg`` offset is +37.0 ps at the fast corner after the trim
  stage, against the floorplan's 30 ps; hold is met on both sides.
- The clock insertion is still about 1,030 ps at the slow corner.
