.. ===========================================================================
.. top_route_6.rst    Top ECO stage to GDS and its sign-off run
.. ===========================================================================

===================================================
Run top_route_6: Top ECO, finish and sign-off run
===================================================

1. Run
======

This run finishes the top of run top_route_5 (RTL of commit 0f3336d) from
its detailed-routed database (``6_route.odb``, 25 violations).
``make top-finish THREADS=14`` of commit a144c5f ran the ECO stage and the
finish stage, since only ``flow/top/6_eco.tcl`` had changed, and
``signoff run signoff/bp_top.toml -j 14 --record`` then judged the
finished top (run top_signoff_2, section 5). The engine is that of run
engine_route_4 (signed off in run engine_signoff_6).

2. Change
=========

The 25 violations of the route stage lie between signal wires and the
0.5 um M3 pads of the grid's via stacks from the rails to the M7 straps
(run top_route_5, section 2). The ECO stage now reads the route stage's
markers, and for each one on M3 with a supply among its sources it takes
the M2-M3 and M3-M4 cuts out of the stack it touches, so that the M3 pad
goes while the stack still joins M4 to M7 (commit a144c5f). A trial on the
routed database found one stack within 0.1 um of each of the 25 markers
and took out 50 cuts; the stage's own run did the same
(``reports/6_eco.stacks``). The rail keeps the stacks 10.8 um to either
side of each one taken out.

3. ECO stage
============

The stage ran for 4 h 8 min (``logs/6_eco.time``: 14,895 s) with a peak
of 31.6 GB. Before the route it repeated run top_route_5's second stage
exactly, as its inputs were the same apart from the cuts:

- extracted before repair: setup -30.0 ps slow, hold -59.9 ps slow and
  -56.2 ps fast (``reports/6_eco_before.summary``);
- ``clk_cfg`` trim from -22.9 / +19.7 ps to -8.2 / +16.1 ps (slow / fast)
  with 19 delay buffers;
- repair: 116 slew and 2 capacitance misses with 115 buffers and 4
  resized cells, setup at 8 endpoints by 7 threshold-voltage swaps, hold
  at 1,448 endpoints with 2,454 hold buffers; the hold-mend step then found
  no endpoint under 3 ps;
- 2,584 cells new or resized, 4,984 nets whose wires were destroyed.

Detailed routing stopped three times on DRT-1231, a pin of an untouched
scan-enable net without an access point, and the stage destroyed that
net's wires and started the route again each time:

=======  ==============================================================  =========================
Attempt  Stopped at                                                      Passes done
=======  ==============================================================  =========================
1        pin access, ``collector.lane[0].collector_lane.pack_data[58]``  none
         ``$_DFF_P_/SE`` (``net12981``)
2        third pass (2), ``collector.lane[3].collector_lane.``           0: 9,962; 1: 1,514
         ``queue_count[0]$_SDFF_PP0_/SE`` (``net12888``)
3        ran to its bound (``DROUTE_END_ITER`` 6, passes 0 to 6)          see below
=======  ==============================================================  =========================

The second attempt's two passes (about 80 minutes) were lost, as the
router writes its routes to the database only at its end. The third
attempt's passes are given in the following table, from
``logs/6_eco.log``.

=====  ==========
Pass   Violations
=====  ==========
0      11,520
1      3,036
2      2,889
3      1,530
4      1,515
5      1,515
6      1,515
=====  ==========

The 1,515 violations left (``reports/6_eco.drc.rpt``) are 1,223 metal
spacing, 161 shorts, 75 end-of-line keep-out, 31 cut spacing, 12
end-of-line spacing, 2 cut shorts and 11 rechecks; 643 on M1 and 708 on
M2. Most are signal wires against the ``VDD`` and ``VSS`` rails, many of
them on the clock nets of the collector's slot gates. They gather in the
west block: 531 in the 50 um square at x 0 to 50 um, y 100 to 150 um,
where the collector's lanes sit, 193 in the square at the south-west
corner, and the rest along the corridor under the engines. The passes
from 4 on changed nothing, so more passes would not have cleared them.
The via stacks taken out left no M3 marker of the route stage's kind.

4. Finish stage
===============

The finish stage filled the rows, wrote the netlists, the DEF and the GDS
and extracted the top (271 s). On its own extraction of the final route
(``reports/7_finish.summary``):

=================================  ============  ============  ============
Figure                             ECO, before   ECO,          Finished
                                   repair        repaired      (routed
                                                 (estimate)    again)
=================================  ============  ============  ============
Setup, slow                        -30.0 ps      +5.6 ps       -5.5 ps
Hold, slow                         -59.9 ps      n/a           -0.4 ps
Hold, fast                         -56.2 ps      +5.0 ps       -34.3 ps
Hold TNS, fast                     -5,681.0 ps   n/a           -2,644.9 ps
``clk_cfg`` offset, slow / fast    -22.9 / 19.7  -8.2 / 16.1   37.5 / 56.7
Detailed-route violations          25            n/a           1,515
=================================  ============  ============  ============

The repair's figures were estimated on the changed nets before they were
routed again. The second detailed route of 4,984 nets moved both hold and
the ``clk_cfg`` tree: the worst fast hold path is now the scan hop between
the inbound stages of columns 1 and 2
(``engine_column[1].scan_column[3].inbound_stage.q[0]`` to
``engine_column[2].scan_column[3].inbound_stage.q[0]``,
``reports/7_finish.hold_fast.rpt``), and ``clk_cfg`` lands 37.5 and 56.7 ps
after the west block, past the specification's 30 ps, since the trim was
measured on the delay buffers' nets as routed before.

5. Sign-off run top_signoff_2
=============================

``signoff run signoff/bp_top.toml -j 14 --record`` on the finished top
started at 14:31 and was ended, with every other process, when its machine
was shut down about an hour later. The checks that had finished by then
gave the following results; ``drc``, ``levels``, ``goals`` and ``faults``
had not finished, so the run has no verdict and wrote no line to
``runs/signoff.csv``, and its build folder was lost with the machine.

- Passed: ``lock``, ``size``, ``design``, ``placement``, ``structure``,
  ``grid``, ``bench``, ``crossings``, ``coverage``, ``equiv``, ``macros``,
  ``corners``, ``gatesim``, ``power``, ``mutants`` (survivors 1, 11, 107
  and 109, as in run top_signoff_1), ``exceptions``, ``constrained``,
  ``sdc`` and ``rtl``; ``frozen``, ``rebuilt`` and ``antenna`` did not
  apply.
- ``ir`` passed its limits: the VSS drop that failed run top_signoff_1
  is gone with the rails off the engines. The check failed only because
  ``signoff/pending`` still held a row for it, so that row is removed.
- ``parasitics`` failed: 2 of 65,252 nets have no parasitics,
  ``clk_cfg_delay_eco_net_2`` and ``clk_cfg_delay_eco_net_0``. The ECO
  stage inserted these delay buffers of the ``clk_cfg`` trim before it
  started the incremental global route, so their output nets got no
  guides and no wires. Commit 7d0a65e starts the incremental route first
  and makes the stage fail on any signal net without a wire.
- ``lvs`` open: the same 2 nets open, and no short.
- ``routing`` open: the 2 open nets and 1 M3 spacing between ``VSS`` and
  ``net12944`` at (79.281, 37.824) um. The check finds that one rule
  violation where the router's own report has 1,515 markers.
- ``slack`` open: setup -5.47 ps at one endpoint in ``func`` at the slow
  corner (``collector.vox_hold`` to ``engine_column[5].engine_vox_hold``);
  hold -0.42 ps at one endpoint at the slow corner
  (``engine_column[0].column_data[112]`` to ``engine_tile_data[112]``),
  -16.9 ps at 83 endpoints at the typical corner and -34.3 ps at 98
  endpoints at the fast corner (TNS 2.645 ns), worst at
  ``loader.queue_data[1963]`` to ``loader.steps[213]/SI``, the same in
  ``shift``.
- ``electrical`` open: 6 pins over the 320 ps slew limit at the slow
  corner (worst 361.4 ps at ``place10019/A``, then 345.3 ps at
  ``place9898/A``), 2 at the typical and 1 at the fast corner; no
  capacitance miss.
- ``clocks`` open: port skew 49.71 ps against 46.875 ps at
  ``collector.lane[1].collector_lane.pack_data[122]`` (1 of 678 port
  registers), and clock slew 76.9 ps against 60 ps at the typical corner
  on 1 pin (``engine_column[3].scan_column[5].outbound_in[2]``).

Against run top_signoff_1 (earlier RTL) setup went from -289.3 to
-5.5 ps, fast hold from -47.9 to -34.3 ps, slew misses from 66 to 6, the
supply shorts and the IR miss are gone, and the routing check went from
18 markers and 12 rail shorts to 1 marker and 2 opens.

6. Next
=======

- Hold belongs before the detailed route. The tree stage repairs hold at
  5 ps on placement estimates, and the routed top lost about 60 ps at
  1,448 endpoints; the ECO stage's 2,454 buffers then made its route a
  second detailed route of the top that did not converge. The ECO's own
  hold-mend step (delay buffers at each endpoint, without a route between
  them) can run at the route stage on global-route parasitics, with a
  margin of the measured loss from global route to extraction, so that the
  detailed route places and routes those buffers once.
- DRT-1231 on scan-enable pins of cells next to new buffers stopped the
  ECO's route twice and cost a whole attempt. The stage can destroy, ahead
  of the route, the wires of every net with a pin on a cell that abuts a
  new or moved one.
- The ``clk_cfg`` trim is measured on routed nets and then routed again;
  it belongs after the ECO's route, as buffer swaps on the delay chain
  that keep its footprint, or on the estimate of the final route.
- The grid's rail-to-strap stacks: taking the M3 pads out at the markers
  served, and the grid itself can leave M3 free (``flow/top/3_pdn.tcl``).
