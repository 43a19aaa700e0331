.. ===========================================================================
.. top_route_9.rst    Top ECO stage with far clock sinks, port maxima and
..                    late repeaters, on the route of run top_route_7
.. ===========================================================================

=====================================================
Run top_route_9: Top ECO stage for slew and budgets
=====================================================

1. Run
======

Run top_route_8 left the top with two sign-off checks open (run
top_signoff_7): ``electrical``, 6 slew pins on two nets of about 190 um
that the ECO stage's setup repair made after its repeater step, and
``clocks``, 70.2 ps of clock slew at the typical corner on one scan
stage 93 um from its leaf buffer. Flat timing found two engine port
maxima over 300 ps: engine 5's ``tile_data`` inputs (359.1 ps) and
engine 1's ``vox_valid`` output (310.4 ps). This run builds the ECO, trim
and finish stages again by ``make top-finish THREADS=14`` from the flow
of commit cbc046b on the route stage's database of run top_route_7, whose
inputs are unchanged. Three changes went into the ECO stage
(``flow/top/6_eco.tcl``), each at the cause read on the finished
database of run top_route_8:

- Far clock sinks. The scan stage
  ``engine_column[3].scan_column[5].outbound_in[2]`` sat on the leaf net
  ``clknet_1_1__leaf_column_clock_root_4_net_regs``, whose buffer stands
  93.2 um away at x 796.7 um, while the stage's other three bits share the
  sibling leaf net ``clknet_1_0__leaf_column_clock_root_4_net_regs``,
  whose buffer stands 37 um from them. A register more than 80 um from its
  leaf buffer now moves to the sibling leaf net (fed by the same parent
  net, so at the same depth of the tree) whose buffer is nearest, where
  that is at least 30 um nearer. One register moved, to 36.8 um.
- Engine port maxima. The top-level path to engine 5's
  ``tile_data[236]`` runs from its tap register through an INVx1 with
  20.3 fF of load (266.5 ps of slew, 108.1 ps of delay), and engine 1's
  ``vox_valid`` drives an OR2 and a buffer 111 um from the pin through
  24.9 fF (166.7 ps of slew at the pin, 46.9 ps of wire), ahead of the
  tap's result clock gate; both paths keep about 380 ps of setup slack,
  so ``repair_timing`` leaves them. A pin with under 30 ps of its 300 ps
  maximum left at the slow corner now gets its top-level inverter or
  buffer driver resized to x4 and then x8 (inputs), or a buffer midway to
  a load more than 60 um away (outputs). Tried first on the finished
  database of run top_route_8 with the stage's own measure, the resized
  drivers took ``tile_data[236]`` from -17.6 to +53.7 ps left; a buffer
  beside each output pin took engine 1's ``vox_valid`` from -27.6 to
  +0.7 ps but cost the outputs whose loads lie within 47 um 2 to 14 ps,
  and the buffer midway gave engine 1 the same +0.7 ps and left the others
  alone.
- Long nets. The repeater step for signal nets whose farthest load lies
  over 170 um from the driver now runs after every other change of the
  stage, so that it sees the nets that setup repair makes.

2. Attempt a
============

The ECO stage (commit cbc046b) moved the one far scan stage, buffered the
clocks of two port registers clocked early, put 17 and then 1 delay
buffers on hold endpoints, took 243 surplus hold buffers off the input
paths, put 158 delay buffers at the engines' pins for their minima in six
rounds, and resized 59 drivers and put one buffer midway on engine 1's
``vox_valid`` for their maxima (``reports/6_eco.budget_max``: 61 pins
under 30 ps in the first round, engine 1's ``vox_valid`` from -8.9 to
+2.5 ps left). Its last step put 28 repeaters on nets over 170 um. It
changed 1,046 cells and 2,084 nets, and its detailed route, bounded at six
passes, went from 29,335 violations after the first pass to 19. The trim
stage made 2 ``clk_cfg`` delay buffers SLVT, 154 cells one flavour slower
for hold and 4 one flavour faster for setup (hold +2.2 and 0.0 ps, setup
+10.6 ps at the slow corner), took 38 grid vias out under the 19
markers and put 687 single cuts at 309 of 319 stacks.

A partial sign-off run, top_partial_9 (``signoff run signoff/bp_top.toml
--only electrical,clocks -j 14 --out build/signoff/top_partial_9``),
passed ``clocks`` in full: 16 of 17 items, the seventeenth failing only
because nothing failed any more under the pending row ``bp_top:clocks``.
``electrical`` stayed open on the same two nets, 5 pins at the slow
corner, worst 423.2 ps at ``wire13938/A`` and 405.9 ps at
``wire13990/A`` (518.4 and 435.2 ps in run top_signoff_7). Each is driven
by a BUFx2 that the stage's ``repair_design`` put in on the route stage's
net, ``wire38470`` at (88.8, 89.6) um 183 um from ``wire13990`` and
``wire38471`` at (181.7, 16.5) um 192 um from ``wire13938``. The
repeater step had not listed them, and legalization, which may move a
cell 100 um across (``legal_reach``), is the only move after it, so the
BUFx2 stood nearer their loads when the step measured them.

3. Attempt b
============

The ECO stage (commit 2f8e6d1) now legalizes its new and resized cells
first, then puts the repeaters on legal places and legalizes only them,
for up to three rounds. Tried on attempt a's trimmed database, the step
found the two nets, and the legalizer moved the two repeaters by up to
47 um; no net over 170 um was left.

In the run (5,941 s) the stage did as in attempt a up to its last step,
which found 30 nets over 170 um on legal places, put a repeater on each,
and left none after the second legalization. It changed 1,048 cells and
2,086 nets, and its route ended at 23 markers:

=====  ==========
Pass   Violations
=====  ==========
0      29,024
1      4,437
2      3,497
3      230
4      36
5      24
6      23
=====  ==========

22 of them are on M3 between a signal or clock net and a grid pad, and
one is a ``Recheck`` marker on M2 of ``net13032`` alone. The trim stage
made one ``clk_cfg`` delay buffer SLVT, 150 cells one flavour slower for
hold and 4 one flavour faster for setup (hold +6.0 and 0.0 ps, setup
+6.8 ps at the slow corner), took 44 grid vias out under the 22 M3
supply markers and put 674 single cuts at 314 of 322 stacks. The
``clk_cfg`` offset against the west block is +1.9 ps at the slow corner
and +35.5 ps at the fast one (``reports/6_trim.balance``).

A partial sign-off run, top_partial_9b (``--only electrical``), left one
pin over the slew limit: ``wire13910/A`` at 443.6 ps at the slow corner
(396.6 typical, 373.0 fast). Its driver is again a BUFx2 from
``repair_design``, ``wire38538`` at (184.9, 16.7) um, 163.5 um from its
load, under the step's 170 um reach. Of the 2,045 signal nets over 90 um
on this layout, 22 have a driver of x2 or less and a load over 140 um
away; the other 21, up to 167 um, are within the slew limit.

4. Sign-off of attempt b
========================

Run top_signoff_8 (``signoff run signoff/bp_top.toml -j 14 --record``,
``excerpts/bp_top_signoff_8.txt``) judged the finished top of attempt b,
with the pending row of ``clocks`` taken out. It is SIGNOFF OPEN with 28
checks passed, and only ``electrical`` open, on the one net of section 3.

=====================  ==========================  ==========================
Check                  top_signoff_7               top_signoff_8
=====================  ==========================  ==========================
Setup                  +9.3 ps                     +6.8 ps (``collector.vox_hold``
                                                   to engine 5's ``vox_hold``
                                                   register)
Hold                   +0.2 ps                     +0.08 ps at the fast corner
                                                   (+6.0 ps slow)
IR, VDD and VSS        2.14% and 1.71%             1.75% and 1.72%
Routing, LVS, DRC      pass                        pass
Clocks                 open: clock slew 70.2 ps    pass: clock slew 49.3 ps,
                       on 1 pin                    port skew 25.2 ps
Slew                   6 pins, 518.4 ps            1 pin, 443.6 ps
                                                   (``wire13910/A``)
Power                  460.3 mW                    460.2 mW
=====================  ==========================  ==========================

5. Flat timing of attempt b
===========================

``make check-flat-timing FLAT_ENGINE=build/signoff/engine_release_1`` on
runs engine_release_1 and top_signoff_8 (``excerpts/bp_top_flat_timing_8.txt``)
meets setup and hold at both corners in both modes: func setup +6.8 ps
slow and +239.5 ps fast, hold +6.0 ps slow and +0.1 ps fast, shift setup
+877.0 ps. Every engine minimum budget is met (worst +6.7 ps, engine 5's
scan inputs at the fast corner). Two maxima miss, and the check fails on
them:

- engine 5's ``tile_data[234]`` at 308.2 ps (8 pins up to 359.1 ps in run
  top_signoff_7; the next is 291.0 ps at engine 3's ``tile_data[7]``).
  Its driver is still the INVx1 of section 1 (19.5 fF, 259.8 ps of slew at
  the pin): the ECO stage's own measure left it more than 30 ps and did
  not resize it. Made SLVT on this layout, the driver brought the pin
  18.6 ps earlier at the slow corner; the trim stage now does so for the
  driver of every engine input with over 200 ps of slew at the pin
  (commit a53c9af, three drivers on this layout).
- engine 1's ``vox_valid`` at 329.2 ps, worse than the 310.4 ps of run
  top_signoff_7. The top-only path shows why: the buffer midway took
  17.4 ps off the engine's clock-to-output (444.1 against 461.5 ps with
  the lighter load) and added 18.2 ps from the pin to the clock gate's
  enable (138.6 against 120.4 ps). Flat timing measures an output's
  maximum from the engine's last driver, so the first gain does not count
  there, while the ECO stage's measure, taken from the engine's timing
  model, counted it. The buffer is to come out; the path ends at the
  setup of the tap's result clock gate (57.6 ps), whose clock arrives at
  791.8 ps, about 230 ps before the engine's mean register clock (712.9 ps
  at its clock pin and 311.6 ps of insertion), and only the place of that
  gate and of the OR2 ahead of it, 111 um from the pin, can shorten it.

6. Attempt c
============

Commit 9080abd gives a net from a driver of x2 or less a repeater from
140 um on, and commit a53c9af adds the trim stage's step for engine
inputs driven slowly. ``make top-finish THREADS=14`` builds the ECO, trim
and finish stages again from them.

The first run of attempt c was ended by the kernel's out-of-memory killer
29 minutes into its detailed route's first pass (30.7 GB resident), while
flat timing of section 5 and a test of the trim stage's new step ran
beside it on the 47 GB machine. It was started again alone; its ECO
stage put 53 repeaters on long nets, changed 1,071 cells and 2,125 nets,
and its detailed route reached 28,915 violations after the first pass and
4,201 after the second, where the run was stopped unfinished at the end
of the session. It was not run again: attempt d (section 7) carries its
changes with those that flat timing of attempt b asked for.

7. Attempt d
============

Flat timing of attempt b read the two maxima as changes at their causes
(section 5), and commit 1209121 made them in the ECO stage:

- The buffer midway on an engine output is gone. In its place, a
  one-output gate that loads an output pin with under 30 ps of its maximum
  left, and stands more than 30 um farther from the pin than the loads of
  its own output, moves to those loads where its other inputs keep 100 ps
  of setup slack; the pin's other loads over 60 um away then get a BUFx6f
  beside the pin. Tried first on the finished database of run top_route_8
  with placement parasitics, engine 1's OR2 ``_63100_`` moved 56 um east
  to beside the result clock gate, a BUFx6f took the collector's buffer
  112 um west, and the path from ``vox_valid`` to the clock gate's enable
  went from 100.2 to 47.0 ps (the pin from 9.7 ps of its maximum left to
  over 60 ps); the OR2's other input kept 507 ps of setup slack.
- An engine input with over 200 ps of slew at the pin has its driver
  resized as one under 30 ps of its maximum is, since the stage's measure,
  taken on the engine's timing model, does not see the slow slew at the
  engine's first gate that flat timing sees.

``make top-finish THREADS=14`` built the ECO, trim and finish stages
again on the unchanged route of run top_route_7; nothing else ran beside
the ECO stage (7,283 s). The stage moved the one far scan stage, buffered
the clocks of two port registers, put 17 and then 1 delay buffers on hold
endpoints, took 243 surplus hold buffers off the input paths, and put 158
delay buffers at the engines' pins for their minima. For the maxima it
found 61 pins in its first round and 8 in its second, resized 59 drivers,
moved engine 1's OR2 56 um with 483.2 ps of setup slack at its other
input, and put one BUFx6f beside that pin (``reports/6_eco.budget_max``);
no other output's load qualified. Its last step put 53 repeaters on long
nets, with none left over its reach. It changed 1,072 cells and 2,127
nets, and its route ended at 25 markers, all on M3 at grid pads:

=====  ==========
Pass   Violations
=====  ==========
0      28,922
1      4,472
2      3,369
3      243
4      33
5      26
6      25
=====  ==========

The trim stage (flow of commit 1209121) made 2 ``clk_cfg`` delay buffers
SLVT, the drivers of 4 of engine 5's tile inputs SLVT (``tile_data``
134, 200, 234 and 240, 204.7 to 259.8 ps of slew at the pin), 156 cells
one flavour slower for hold and 4 one flavour faster for setup (hold +5.8
and 0.0 ps, setup +5.6 ps at the slow corner), took 50 grid vias out
under the 25 markers and put 677 single cuts at 311 of 325 stacks. The
``clk_cfg`` offset against the west block is -2.2 ps at the slow corner
and +36.5 ps at the fast one (``reports/6_trim.balance``), and the clock
insertion is 1,028.0 ps mean and 1,058.6 ps at most at the slow corner.

A partial sign-off run, top_partial_9d (``signoff run signoff/bp_top.toml
--only electrical -j 14 --out build/signoff/top_partial_9d``), left one
pin 1.5 ps over the 320 ps slew limit at the slow corner: ``_41117_/A``
at 321.5 ps, an INVx1 of collector lane 5 driven by the BUFx3
``place11602``; the ECO stage's estimate, made on the route stage's
parasitics before its route, had it within its 25% margin. Commit dd639db
adds a step to the trim stage: the driver of every pin over 300 ps of
slew goes one flavour faster, which keeps its footprint and wires, each
swap undone if hold or setup falls. ``make top-finish`` then built the
trim and finish stages again (299 and 230 s): ``place11602`` went to
SLVT and ``_41117_/A`` from 321.5 to 306.8 ps, and ``_53314_`` (an INVx4)
took ``place9939/A`` from 303.1 to 293.8 ps; two pins of 304.3 and
308.2 ps whose drivers are SLVT already were left (``reports/6_trim.slew``).
Hold, setup and the other trims came out as before.

8. Sign-off of attempt d
========================

Run top_signoff_9 (``signoff run signoff/bp_top.toml -j 14 --record``,
``excerpts/bp_top_signoff_9.txt``, 34 minutes) judged the finished top
of attempt d with the pending row of ``electrical`` taken out. It is
**SIGNOFF PASS** with 29 checks passed and five not applicable (frozen,
antenna, rebuilt, faults, record).

=====================  ==========================  ==========================
Check                  top_signoff_8               top_signoff_9
=====================  ==========================  ==========================
Setup                  +6.8 ps                     +5.6 ps (collector lane 1's
                                                   ``beat_valid`` to the
                                                   ``m_axi_wdata[100]``
                                                   register)
Hold                   +0.08 ps at the fast corner +0.04 ps at the fast corner
                                                   (``reset_control.state[1]``
                                                   to the scan input of
                                                   ``regfile.main_busy_seen``;
                                                   +5.8 ps slow)
IR, VDD and VSS        1.75% and 1.72%             1.75% and 1.72%
Routing, LVS, DRC      pass                        pass
Clocks                 pass: clock slew 49.3 ps,   pass: clock slew 49.1 ps,
                       port skew 25.2 ps           port skew 25.7 ps
Slew                   1 pin, 443.6 ps             none over; worst 308.2 ps
                                                   at the slow corner (engine
                                                   5's ``tile_data[23]``
                                                   register)
Power                  460.2 mW                    460.3 mW
=====================  ==========================  ==========================

The hold margin at the fast corner is 0.04 ps: the trim stage's hold step
stops at zero (section 7), so the margin is what its last swap left.

9. Flat timing of attempt d
===========================

``make check-flat-timing FLAT_ENGINE=build/signoff/engine_release_1`` on
runs engine_release_1 and top_signoff_9 (``excerpts/bp_top_flat_timing_9.txt``)
passes: setup and hold are met at both corners in both modes (func setup
+5.6 ps slow and +230.2 ps fast, hold +5.8 ps slow and 0.0 ps fast;
shift setup +876.6 ps slow and +906.7 ps fast), and the engine port
budget holds at every copy for all 7,176 functional and 216 scan pin
figures. The two maxima of attempt b are met:

- engine 1's ``vox_valid`` output at 229.5 ps (329.2 ps in attempt b,
  310.4 ps in run top_route_8), from the moved OR2 and the buffer beside
  the pin;
- engine 5's ``tile_data[234]`` input at 292.0 ps (308.2 ps), with its
  driver SLVT from the trim stage.

The largest maxima left are engine 1's ``rst_n`` input at 292.5 ps
(under 224.2 ps for every input of engine 1 in attempt b), engine 5's
``tile_data[234]`` at 292.0 ps and engine 3's ``tile_data[11]`` at
290.0 ps. The ECO stage did not touch engine 1's ``rst_n`` driver; the
cause of its 68 ps rise has not been read. The smallest minimum is
+6.7 ps (engine 5's scan inputs at the fast corner).

10. Release run and hand-off views
==================================

Run top_release_1 (``signoff run signoff/bp_top.toml --release -j 12
--out build/signoff/top_release_1``, ``excerpts/bp_top_release.txt``, 47
minutes beside other runs) judged the same finished top with nothing in
``signoff/pending``: **SIGNOFF PASS** with 30 checks passed (the 29 of
run top_signoff_9 and ``record``, whose 17 figures matched
``signoff.csv``) and frozen, antenna, rebuilt and faults not applicable.
Coverage and mutants passed as in run top_signoff_9, with the same four
mutant survivors (1, 11, 107 and 109). ``make handoff`` then built the hand-off views of both
levels from the engine of run engine_route_5 and this top; the engine's
views were up to date and only the top's were written again.

11. make signoff from a clean checkout
======================================

``make signoff`` ran on a clean checkout of commit 764c110 (``git
clone``, with ``build/`` linked to the build folder of this run, so that
every stage found its inputs' hashes unchanged and none was redone;
``excerpts/make_signoff_1.txt``, about 2 h beside the release run and CI). Both levels are
**SIGNOFF PASS**: ``bp_engine`` with 28 checks passed and ``bp_top`` with
29, lock not applicable in a checkout without the locked limits beside
it. Every own check passed (four-state reset, latency on the ten bench
runs, floorplan and scan of both levels, SLVT share 6.8% and 6.6%, and
flat timing with the engine port budget, now on the engine of this run's
own sign-off, with the same figures as section 9), and each of the 35 bad
cases was caught. No line of the make run reports an error.

12. Next
========

- The fast-corner hold margin at sign-off was 0.04 ps; the trim stage's
  hold step now keeps a target of 3 ps (attempt e, section 14).
- Engine 1's ``rst_n`` maximum (292.5 ps of 300 ps) comes from the OR2
  that the ECO stage moved to the ``vox_valid`` loads, 52.2 um from the
  column's reset register, which drives its other input (section 13); a
  buffer on that branch of the reset net, or a move step that also
  weighs the engine pins on the moved gate's input nets, would bring it
  back to the other columns' figures.
- The ``clk_cfg`` offset is +36.5 ps at the fast corner against the
  floorplan's 30 ps (hold met on both sides), and the clock insertion is
  1,028 ps mean at the slow corner; section 13 reads where the insertion
  costs slack and what a faster trunk would give.

13. Clock study of attempt d
============================

Run top_clock_study_1, ``make top-clock-study
FLAT_ENGINE=build/signoff/engine_release_1`` at commit 0f66639, runs
three read-only scripts (``flow/top/study/``) on the databases of attempt
d and on the layouts of runs engine_release_1 and top_signoff_9; with the
path reports of run top_signoff_9 they give the following
(``runs/excerpts/bp_top_clock_study.txt``). Nothing was rebuilt.

Where the insertion costs slack. Sign-off derates cells and nets by 5%
early and late, and credits back the part of the two clock paths that is
common. The worst setup path (+5.6 ps, ``collector.lane[1]`` to
``m_axi_wdata[100]``, both in the west block) has its launch clock at
1,028.2 ps and its capture clock at 903.6 ps; both pass the clock port,
the west root and the 22 padding buffers up to ``clock_pad_4414037``,
so 78.4 ps come back as reconvergence credit, and only the last 297.2
and 251.1 ps (about 27 ps of derate) are uncommon. A shorter trunk or
less padding would not move this path. Paths between regions are
different: the west block's root and the corridor trunk part at the
clock port, so nothing of their clocks is common. The fifth worst setup
path, ``collector.vox_hold`` to ``engine_column[5].engine_vox_hold``
(+12.4 ps), launches at 1,024.9 ps and captures at 878.7 ps with no
credit, about 95 ps of derate, and the worst hold path at the fast
corner (+0.04 ps, ``reset_control.state[1]`` to
``regfile.main_busy_seen``, ``clk`` to ``clk_cfg``) launches at 539.5 ps
and captures at 635.5 ps, two ports with no common clock, about 59 ps of
derate carried by six hold buffers. On such paths every picosecond of
insertion taken off both sides gives back about 0.1 ps.

The trunk as built. At the slow corner the trunk's BUFx12 stages, one
under each engine and one half a pitch before it, take about 50 ps each,
101 ps a pitch of 152 um (placement estimates, clock wires on M5): the
west corner buffer at 133.9 ps, engine 0's trunk buffer at 187.3 ps and
engine 5's at 695.7 ps. Engine 5's clock pin, at 734.8 ps, and the
engine's own insertion of 311.6 ps set the region target of about
1,048 ps, to which every other region is padded.

A faster trunk, tried in memory only on the clock tree stage's database:
with the half-pitch buffers bypassed and the remaining trunk buffers made
BUFx24, engine 5's trunk buffer comes at 624.9 ps with the clock wires
estimated on M5 and at 512.7 ps estimated on M7 (unpadded engine pins
664.3 and 550.5 ps). The region target would fall by about 70 or 185 ps,
and with it the padding of every region and of the ``clk_cfg`` chain.
On the paths between regions that gives back about 7 to 18 ps at the
slow corner, and about 0.6 of that at the fast one, where the insertion
is about 0.6 of the slow corner's. The route stage routes clock nets
on M4 to M7 and holds no net to one layer, so the gain would lie
between the two figures. It needs the tree, route, ECO stage and
sign-off of the whole top again, which was not run. A second way to the
same paths is a clock whose padding the regions share: the west block's
22 padding buffers are all uncommon against the columns, and fed from
the trunk's far end, for example, they would become common path.

Engine 1's ``rst_n``. Its flat maximum of 292.5 ps (section 9) comes
from the column's ``engine_rst_n`` register, an SDFHx1 that drives its
five loads with no buffer: four lie within 3.6 um, but the OR2x2
``_63100_`` stands at x 307.37 um, 52.2 um east of the register at
255.15 um. The net carries 18.8 fF, against 4.6 to 5.3 fF in columns 2
to 5, whose matching OR2x2 stands within 1.4 um, so the register's
output slew is 244.7 ps (69.0 ps in column 2), its clock-to-output
157.5 ps (92.3 ps) and the INVx1 to the engine pin 60.4 ps (36.2 ps).
The slew is under the 320 ps limit and the path keeps 121.7 ps of setup
slack, so no repair step touched it. The gate is the OR2 of engine 1's
``vox_valid`` that the ECO stage of attempt d moved 56 um east to its
loads beside the result clock gate (section 7): the step checked the
setup slack of the gate's other input (483.2 ps), which is this reset
net, but not the engine's ``rst_n`` pin, which the same register drives
through the INVx1. In attempt b, before the move, the pin took at most
224.2 ps.

14. Attempt e: a hold target in the trim stage
=============================================

Attempt d signed off with 0.04 ps of hold at the fast corner, on a
``clk``-to-``clk_cfg`` path that carries about 59 ps of derate (section
13). Commit 9db73bb lets the trim stage's hold step take every path under
3 ps of hold at either corner, not only those under zero, and stop once
both corners reach 3 ps; the rest of the step (two cells a path and a
round, no clock cell, no cell under the 40 ps setup reserve, a round
undone if setup falls) is as before. ``make top-finish THREADS=14`` built
the trim and finish stages again on the ECO database of attempt d, whose
inputs are unchanged. The hold step made 289 cells one flavour slower in
four rounds (156 in attempt d), which took the stage's own fast-corner
hold from 0.0 to +3.1 ps; its other steps came out as in attempt d (2
``clk_cfg`` delay buffers and 4 engine input drivers SLVT, 4 cells faster
for setup, setup +5.6 ps at the slow corner, the same 2 slew drivers,
50 grid vias out and 677 single cuts). Only cell flavours changed, with
footprints, wires and the layout picture as in attempt d.

15. Sign-off of attempt e
=========================

Run top_signoff_10 (``signoff run signoff/bp_top.toml -j 8 --record
--out build/signoff/top_signoff_10``, commit 9db73bb;
``excerpts/bp_top_signoff_10.txt``) is **SIGNOFF PASS** with 29 checks
passed, lock among them. Hold is +3.07 ps at the fast corner (+0.04 ps in
attempt d) and +5.8 ps at the slow one; setup (+5.6 ps), slew (worst
308.2 ps), clock slew (49.1 ps), port skew (25.7 ps), IR drop (1.75% and
1.72%) and power (460.27 mW) are as in attempt d. Its figures are the
record in ``signoff.csv`` (commit 1467a17).

A first ``make signoff`` on a clean checkout of commit 9db73bb (run
make_signoff_2) ran beside run top_signoff_10 and the engine's sign-off
run, and the kernel ended one of the top's routing-check sessions for
want of memory as it exited (``openroad exited with -9``): SIGNOFF PASS
for ``bp_engine`` (28 passed) and SIGNOFF FAIL for ``bp_top`` on that
check alone (28 passed). Its own checks were stopped part way, since they
share ``build/`` with the repeat: ``make signoff`` alone on a clean
checkout of commit 1467a17 (run make_signoff_3, below).

``make signoff`` alone on a clean checkout of commit 1467a17 (run
make_signoff_3; ``build/`` linked to this run's build folder, so no stage
was redone; 6,406 s; ``excerpts/make_signoff_3.txt``) gives **SIGNOFF
PASS** for both levels: ``bp_engine`` with 28 checks passed and
``bp_top`` with 29, its ``record`` check within 2% of the record of run
top_signoff_10. Every own check passed: four-state reset, latency on the
ten bench runs, floorplan and scan of both levels, SLVT share 6.8% and
6.6% (the top now with 287 RVT cells, 154 in attempt d), and flat timing
(``excerpts/bp_top_flat_timing_10.txt``): hold +3.1 ps at the fast
corner in both modes (0.0 ps in attempt d), +5.8 ps at the slow one,
setup +5.6 ps slow and +230.8 ps fast in ``func``, and the engine port
budget of every copy with the same figures as in section 9. Each of the
35 bad cases was caught. ``make handoff`` then built the hand-off views
of both levels again from this layout.

The top's release run top_release_2 (``signoff run signoff/bp_top.toml
--release -j 14 --out build/signoff/top_release_2``, flow of commit
9db73bb with the record of commit 1467a17, 2,349 s;
``excerpts/bp_top_release_2.txt``) is **SIGNOFF PASS** with 30 checks
passed, with the same figures as run top_signoff_10. This layout is
release 1.1.
