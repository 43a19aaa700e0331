.. ===========================================================================
.. top_route_3.rst    Top layout pass to GDS and its sign-off run
.. ===========================================================================

=================================================
Run top_route_3: Top layout pass to GDS
=================================================

1. Run
======

The clock tree database of tree B in run top_route_2 (commit de3470d) was
taken through the route stage of commit bda019d and the finish stage, on
14 threads, with nothing else running on the machine. The route stage ran
with ``SKIP_REPAIR`` set: it repaired slew, capacitance and fanout
(repair_design) on global routes, and left timing repair out, so that the
top reaches GDS and its sign-off run. The ECO stage was not run; its
database is the routed one. The top read the engine views of run
engine_route_3 (``build/bp_engine/abstract``), and the finish stage merged
that run's engine GDS.

2. Global route
===============

The route stage now gives the router's critical-net layer assignment with
resistance awareness (``-critical_nets_percentage 10 -resistance_aware``),
which the trial of run top_route_2 had found better. The figures, from
``reports/6_route_grt.summary`` and ``reports/6_route_repaired.summary``,
are given in the following table.

========================  ===========  ==========  ==========  ===========
Step                      Setup slow   Hold slow   Hold fast   Instances
========================  ===========  ==========  ==========  ===========
Global route              -310.2 ps    -41.6 ps    -44.3 ps    65,259
After repair_design       -233.3 ps    -43.0 ps    -46.8 ps    65,414
========================  ===========  ==========  ==========  ===========

One gcell stayed over capacity, at the engine 0 edge as before. The
global routes took 824,937 um.

3. Detailed route
=================

Detailed routing now stops after pass 6 (``DROUTE_END_ITER``), since the
stubborn-tile pass of run top_route_2 grew to 49 GB. The violations after
each pass are given in the following table (``logs/6_route.log``).

==========================  ==========  ===========
Pass                        Violations  Time
==========================  ==========  ===========
0                           25,760      30.0 min
1                           2,800       38.0 min
2                           2,169       28.2 min
3                           150         16.4 min
4                           30          8.3 min
5 (guide tiles)             29          1.5 min
6 (guide tiles)             19          1.3 min
==========================  ==========  ===========

Detailed routing took 2 h 4 min, with a peak of 30.3 GB. The routed
database has 728,759 um of wire and 779,287 vias, of which 211,089 um are
on M6 and 75,678 um on M7. The 19 violations left are 10 metal-spacing
and 6 short markers on M3, one end-of-line and one end-of-line keep-out on
M3 and one recheck marker on M2. Most lie in the west block next to VSS on
M3 within 50 um of the west edge, and three in the corridor at x of 252,
306 and 349 um (``reports/6_route.drc.rpt``).

4. Finish and timing on extracted parasitics
============================================

The finish stage placed fill, wrote the views and the GDS
(``7_finish.gds``, 191.5 MB with the engines) and extracted the top
(60,307 nets). It has 212,681 instances with fill. Its timing on the
extracted parasitics, with both corners loaded in one session, is given
in the following table (``reports/7_finish.summary``).

=========  ===========  ===========  ==========  ==========
Corner     Setup WNS    Setup TNS    Hold WNS    Hold TNS
=========  ===========  ===========  ==========  ==========
Slow       -276.8 ps    -7.33 ns     -76.0 ps    -10.94 ns
Fast       -116.9 ps    -0.24 ns     -47.5 ps    -10.83 ns
=========  ===========  ===========  ==========  ==========

The worst setup paths in ``func`` are the scan ports of engine 5, which
the functional SDC bounds to the port budget of the scan ports in
``func`` while the ports run the whole strip: ``scan_out[21]`` at -276.8
ps, ``scan_in[22]`` at -221.6 ps. Among register paths, the tile bus from
the taps of column 0 to the tile registers of engine 5 is the worst, at
-132.3 ps (``tile_data[150]``), against -233.3 ps at global route. Hold
misses at the fast corner are the loader's queue into its step and weight
registers (-47.5 ps), and at the slow corner the taps of column 0 into
engine 0's tile registers (-67.9 ps) and ``scan_in[28]`` (-76.0 ps).

The clock balance on the extracted tree (``reports/7_finish.balance``) is
given in the following table; an offset is the tap or ``clk_cfg`` mean
against the west block's registers.

======================  ==========  ==========
Region                  Slow        Fast
======================  ==========  ==========
``clk_cfg``             -15.3 ps    +23.0 ps
Engine column taps      -13.4 to    +7.9 to
                        +2.4 ps     +19.2 ps
======================  ==========  ==========

``clk_cfg`` is within the 30 ps of the specification at both corners on
the routed tree, without the ECO stage's trim.

5. Sign-off run
===============

A first sign-off run of the finished top was stopped six minutes in, when
three checks had failed on the project's side:

- ``grid``: 428 supply pins on no net. They were those of the 214 clock
  region buffers, which the tree stage sets dont-touch, and which
  ``global_connect`` leaves alone. The flow's stages now connect supplies
  through ``connect_supplies`` (``flow/top/top_common.tcl``), which lifts
  the flag for the connection, and the finished database of this run was
  reconnected with it in a session of its own (``VDD`` and ``VSS`` only;
  the layout is unchanged). 0 supply pins were then left unconnected.
- ``structure``: 35 constant outputs and 5 unread inputs, each one that the
  interface (``doc/interface.rst``, section 3) makes constant or leaves
  unread: aligned addresses, fixed sizes, bursts and write length, the
  unused response bit, ``m_axi_rlast`` and the byte offset of the register
  addresses. They are now listed under ``[[allow]]`` with their reasons,
  and the check passed alone.
- ``crossings``: 641 crossings between ``clk_cfg`` and ``clk``, which the
  specification (section 6.1) makes synchronous: ``related_clocks`` now
  says so. The shift-mode reset entry, which matched nothing since shift
  mode is not searched, was removed. The check passed alone.

The whole run was then started again on the same layout (run
top_signoff_1, configuration of commit 343e33b, 14 cores, about 50 minutes, of
which drc took 2,882 s). Its verdict is SIGNOFF FAIL: 23 checks passed and
6 failed, each now listed in ``signoff/pending`` with its figure and cause.
The printed output is in ``excerpts/bp_top_signoff.txt`` and the figures
in ``signoff.csv``.

==========  ======  ======================================================
Check       Result  Figure
==========  ======  ======================================================
slack       fail    setup -289.3 ps (output ``scan_out[21]`` from engine
                    5), -209.1 ps (``scan_in[22]`` into engine 5) and
                    -132.3 ps register to register (tile bus, column 0 taps
                    to engine 5); hold -82.7 ps slow, -47.9 ps fast, at
                    scan inputs of top registers
electrical  fail    66 pins over the 320 ps slew limit at the slow corner
                    (worst 459 ps), one pin at 25.3 fF against 23.0 fF
clocks      fail    port skew 49.9 ps against 46.9 ps at one engine 1 tile
                    register; clock slew 91.6 ps against 60 ps on 2 tap
                    pins at the typical corner
ir          fail    VSS 3.56% against 2.25% at (150.1, 28.1) um; VDD passed
lvs         fail    2 shorts between a supply and a signal net, from the
                    route's M3 shorts
routing     fail    18 router markers on M3; 12 shorts of the VSS M2 rail
                    at y 28.084 um with the M2 obstruction of each engine
drc         pass    440 of the die's 2,200 windows, drawn by the command
others      pass    lock, size, placement, design, structure, bench, grid,
                    crossings, equiv, coverage, macros, parasitics, corners,
                    gatesim, power (480.05 mW), mutants, exceptions,
                    constrained, sdc, rtl, levels, goals
==========  ======  ======================================================

The twelve rail shorts and the worst VSS drop are on one rail: the top's
VSS followpin at y 28.084 um runs into the M2 obstruction along each
engine's south edge. The grid of the top needs that rail cut at the
engines, or the engines moved by a row; this has not been tried.

6. Flat timing
==============

``make check-flat-timing`` read both sign-off runs (engine_signoff_3 and
top_signoff_1) and timed the six engine copies flat with their own SPEF
(``excerpts/bp_top_flat_timing.txt``). In ``func`` setup is -309.4 ps at
the slow corner and -116.5 ps at the fast one, at scan inputs inside
engine 5 that the top's ``scan_in`` ports feed across the strip; hold is
-82.7 ps and -47.9 ps, and in ``shift`` -81.8 ps and -48.4 ps. The engine
port budget of 300 ps is met by engine 0's inputs only: in ``func`` at the
slow corner inputs reach engine 5 up to 901.2 ps after its clock and its
outputs need 946.8 ps outside. In ``shift`` the scan ports first take the
top's own 2.5 ns port budget, so no engine input meets the engine's
2.5 ns.

7. Next
=======

- The scan ports: register them at each engine column (or give the
  func-mode scan ports a budget the strip can meet), since they set the
  worst setup of the top, of flat timing and of the port budget.
- The top ECO stage on this database: setup and hold repair on extracted
  parasitics, the tile bus rebuffered at about 75 um on M6, the slew
  misses, then an incremental route that also clears the 19 router
  markers.
- The VSS rail at the engines' south edge (routing shorts and the drop).
