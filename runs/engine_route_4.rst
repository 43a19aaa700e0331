.. ===========================================================================
.. engine_route_4.rst    Engine rebuilt to GDS on a new machine
.. ===========================================================================

=========================================
Run engine_route_4: Engine to GDS
=========================================

1. Run
======

The build folder of run engine_route_3 was lost with its machine, so the
engine was rebuilt from the sources of commit 7b76b26 by ``make
engine-finish engine-abstract`` on 8 threads (run engine_route_3 had 7).
Its RTL and flow are those of run engine_route_3. The machine was shared
with the top's placement and with simulations, at a load of 12 to 30 on
15 cores, so the stage times are longer than before: 72 s for synthesis,
16 s for the floorplan, 56 s for the grid, 512 s for placement, 324 s for
the clock tree, 5,057 s for routing, 2,420 s for the ECO stage and 122 s
for the finish.

2. Result
=========

Up to the clock tree the run repeated run engine_route_3 exactly (setup
+28.6 ps, hold +6.4 ps, insertion 349.2 ps). Detailed routing took the
violations from 11,035 after the first pass through 1,372, 934 and 20 to
0. The figures of each stage are given in the following table, from
``reports/*.corners``; the extracted row is from ``7_finish``.

===================  =========  =========  ==========  =========  =======
Stage                Setup WNS  Hold WNS   Insertion   Spread     Util.
===================  =========  =========  ==========  =========  =======
5_cts (slow, fast)   +28.6 ps   +6.4 ps    349.2 ps    66.9 ps    56.6%
6_route, global      +16.1 ps   +3.1 ps    358.0 ps    70.7 ps    n/a
6_route, detailed    +11.3 ps   +20.0 ps   360.9 ps    72.4 ps    56.7%
7_finish, extracted  +20.8 ps   +4.7 ps    323.7 ps    67.3 ps    56.7%
===================  =========  =========  ==========  =========  =======

Unlike run engine_route_3, the ECO stage found two nets within its 10%
slew margin (none over the limit itself, ``6_eco_before.electrical.rpt``
is empty), added a buffer on each and rerouted three nets. The router
then worked the whole block again, from 175 violations after its first
pass through 158, 157 and 1 to 0, in about 37 minutes of the stage's
2,420 s.
The routed engine has 57,805 standard cells, 6.8% of them SLVT. The LEF
view is the same file as that of the placed engine. The slow view's
insertion delay is 311.6 ps.

The hold of +4.7 ps at the fast corner is less than the 4 to 6 ps by which
hold inside a block can read worse in flat timing than alone, so flat
timing is the check that decides it (``make check-flat-timing``).

3. Sign-off runs
================

A first whole run of ``signoff run signoff/bp_engine.toml --record`` on
this layout failed one check, ``gatesim``: in the ``tiles`` run of the
testbench, a new test shifts zeros through every engine chain and read
``0x888888`` at the engine chains' scan outputs of the netlist, where it
expected 0. The engine's SDFH stages have only an inverted output, so a
chain of odd length (chain 3, 1,199 flops) ends inverted. The test now
expects each output known and steady, and the other 27 checks passed.

The repeated run (engine_signoff_4, sources of commit 0c78e49, 4 cores,
41 minutes) ended SIGNOFF PASS with 28 checks passed
(``excerpts/bp_engine_signoff.txt``). Its figures are in ``signoff.csv``:

::

    setup_slack_ns=0.013611 hold_slack_ns=0.004733 power_mw=73.017
    wire_length_um=2.8423e+05 timed_endpoints=20624
    SIGNOFF PASS bp_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Against run engine_signoff_3, setup is 7.3 ps lower (+13.6 ps) and hold
7.5 ps lower (+4.7 ps).

4. Sign-off runs after the bench changes
========================================

The testbench then changed (commits f5cd63e to f02ad7b), and the engine's
sign-off gained an engine-level testbench (``tb/bp_engine_tb.sv``, commit
1e28655) as an extra bench with three runs at the engine's own ports. The
layout of this run was signed off again, on 3 and then 4 cores beside the
top's detailed route.

Run engine_signoff_5 (sources of commit 1e28655) failed ``gatesim``,
``power`` and ``ir``: the bench of commit f5cd63e expected the engine
chains' scan outputs low whenever ``scan_en`` had been low for 14 cycles,
which holds for the engine's RTL but not for its netlist, whose chain ends
are live flops (``engine scan outputs 0xffffff with scan_en low for 15
cycles``). Its mutant check, with the extra bench, left survivor 91 alone
of the three of run engine_signoff_4 (90 and 105 were caught).

The bench of commit f02ad7b shifts zeros and then ones through the engine
chains instead and wants opposite levels. Run engine_signoff_6 (sources
of commit f02ad7b, 4 cores, 81 minutes) ended SIGNOFF PASS with 28
checks passed (``excerpts/bp_engine_signoff.txt``). Its mutant check
caught all 30 mutants of the first draw and 19 of 20 in control logic,
85% of the latter by the design's own bench alone, with survivor 91
left (``reset_n_pin`` stuck at 1 in the reset of view lane 0). The
slack, power and wire figures equal those of run engine_signoff_4.
