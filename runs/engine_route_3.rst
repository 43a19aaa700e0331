.. ===========================================================================
.. engine_route_3.rst    Engine to GDS with the denser M5 straps
.. ===========================================================================

=========================================
Run engine_route_3: Engine to GDS
=========================================

1. Run
======

The frozen RTL was taken from synthesis to GDS and to its hand-off views
with the flow of commit 00237e0 and the ECO stage of commit a00f01b
(``make engine-abstract``, seven threads). The only change from run
engine_route_2 answers its one open sign-off item, the static drop of
0.7519% at a clock buffer between two M5 straps that was fed through the
rails alone. Each rail's M5 straps now stand 3.6 um apart over the logic
instead of 5.4 um, and 2.7 um over the SRAMs as before.

Stage times were 72 s for synthesis, 15 s for the floorplan, 71 s for the
grid, 680 s for placement, 285 s for the clock tree, 4,107 s for routing,
169 s for the ECO stage and 169 s for the finish. The first ECO run
stopped in its detailed route with DRT-1231 on an untouched flop pin,
although no cell had changed. The stage now skips the route when nothing
changed, and reroutes a net whose pin loses its access point.

2. Result
=========

The flow's figures are given in the following table, from
``reports/*.corners``. The extracted row is from ``7_finish``.

===================  =========  =========  ==========  =========  =======
Stage                Setup WNS  Hold WNS   Insertion   Spread     Util.
===================  =========  =========  ==========  =========  =======
5_cts (slow, fast)   +28.6 ps   +6.4 ps    349.2 ps    66.9 ps    56.6%
6_route, global      +16.1 ps   +3.1 ps    358.0 ps    70.7 ps    n/a
6_route, detailed    +11.4 ps   +20.0 ps   360.3 ps    72.3 ps    56.7%
7_finish, extracted  +29.8 ps   +8.7 ps    322.2 ps    65.9 ps    56.7%
===================  =========  =========  ==========  =========  =======

Detailed routing took the violations from 10,793 after the first pass
(10,686 in run engine_route_2) through 1,480, 945 and 21 to 0, so the
denser straps cost the router little. The ECO stage found no slew or
capacitance to repair. The routed engine has 57,800 standard cells, 6.8%
of them SLVT. Its LEF view is unchanged, and the slow view's insertion
delay is 310.8 ps (312.9 ps before).

3. Sign-off run
===============

``signoff run signoff/bp_engine.toml --record`` was run in full on the
finished engine. The static drop is now 0.446% on VDD and 0.538% on VSS
against the engine's 0.75% share, and every other check passed, with
setup at +20.9 ps and hold at +12.2 ps. The run was FAIL only because
the pending row of the drop no longer had a miss under it, so the row was
taken out of ``signoff/pending`` and the run was repeated.

4. Repeated sign-off run
========================

The repeated run (engine_signoff_3) ended SIGNOFF PASS with 27 checks
passed and none open (``excerpts/bp_engine_signoff.txt``). Its figures
are in ``signoff.csv``:

::

    setup_slack_ns=0.020903 hold_slack_ns=0.0122 power_mw=76.155
    wire_length_um=2.8412e+05 timed_endpoints=20624
    SIGNOFF PASS bp_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The hold of +12.2 ps covers the 4 to 6 ps by which hold inside a block
can read worse in flat timing than alone.
