.. ===========================================================================
.. engine_route_2.rst    Engine to GDS with the clock and port fixes
.. ===========================================================================

=========================================
Run engine_route_2: Engine to GDS
=========================================

1. Run
======

The frozen RTL (commit 5599ea2) was taken from synthesis to GDS with the
flow of commits 17f8e2d and d38b1d9 (``make engine-finish``, eight threads
up to routing and six for the ECO stage). Two changes answer the misses
of run engine_route_1. Every port now meets a buffer after the chains are
stitched (``buffer_ports``). Each SRAM clock pin is driven by a buffer of
its own, fed from the net above the nearest register leaf, where before it
hung on that leaf. In run engine_route_1 two SRAMs shared one leaf, whose
registers saw 66.4 ps of clock slew at TT.

Stage times were 89 s for synthesis, 13 s for the floorplan, 58 s for the
grid, 605 s for placement, 264 s for the clock tree and 3,626 s for
routing.

2. Result
=========

The flow's figures are given in the following table. The extracted row is
from ``7_finish`` before the ECO stage, one corner at a time.

===================  =========  =========  ==========  =========  =======
Stage                Setup WNS  Hold WNS   Insertion   Spread     Util.
===================  =========  =========  ==========  =========  =======
4_place (slow)       +87.2 ps   n/a        n/a         n/a        53.5%
5_cts (slow, fast)   +28.6 ps   +6.4 ps    349.2 ps    66.9 ps    n/a
6_route, global      +10.3 ps   +17.9 ps   359.9 ps    74.9 ps    56.7%
7_finish, extracted  +27.6 ps   +10.4 ps   324.0 ps    65.6 ps    56.7%
===================  =========  =========  ==========  =========  =======

Detailed routing ended with 0 violations. The routed engine has 57,795
standard cells, 6.8% of them SLVT. The worst register clock slew at TT
fell from 66.4 ps to about 45 ps in the placement estimate.

3. Sign-off run
===============

``signoff run signoff/bp_engine.toml --record`` was run in full on this
layout before the ECO stage. Lock, design, bench, coverage (100% of lines
and branches), mutants, equivalence, the RTL check, structure,
crossings, placement, macros, grid, routing, DRC, LVS, parasitics, slack
(setup +16.3 ps, hold +12.4 ps), corners, exceptions, constraints and SDC
passed. Port buffers and the TT clock slew now pass. Four checks failed:

::

    fail slew/func/SS: 2 pins over; worst place3928/A 0.3218 ns (at most 0.32)
    fail drop/VDD: 0.75171 % (at most 0.75), 5.26 mV at
         clkbuf_4_5_0_g_view[8].u_lane.clk_post (120.852, 53.19)
    fail synth/test=workload: fails from seed1, seed2:
         bp_job_control.sv:135: Assertion failed

The gate simulation failed in every run from two of the random starts,
because the job control's toggle assertion was judged before reset had
acted. The bench now turns design assertions on once both resets have
risen (commit af8c3df), and a gatesim run then passed 20 of 20 items.

Two long nets from placement exceed the 320 ps slew limit once extracted.
The ECO stage ``6_eco`` extracts the routed stage in a session of its own,
repairs slew and capacitance with a 10% margin, moves only new and resized
cells and reroutes their nets. Its extraction gave the same two pins at
321.78 and 321.24 ps as sign-off. It added 4 buffers, rerouted 7 nets and
ended with 0 violations in 2,403 s. That database was removed by an
interrupted make, and the stage was run again from the same inputs.

The static drop on VDD is 0.0017 points over the engine's share of 0.75%.
It peaks at a clock buffer of a gated subtree that sits between M5
straps, where current reaches the straps only through the 18 nm M1 and M2
rails. The planned fix is a denser M2 to M5 connection in the engine's
grid, which needs the engine to be placed and routed again, so the drop
stands in ``signoff/pending`` until then. The power (76.1 mW) and the
drop are estimates, since the SRAM has a typical view only and its 3 mW is
taken from the specification.

4. Sign-off after the ECO stage
===============================

The whole sign-off run was repeated on the finished layout after the ECO
stage (``excerpts/bp_engine_signoff.txt``). Every check passed except the
static drop, which stands open in ``signoff/pending``, so the verdict is
SIGNOFF OPEN: 26 checks passed. Setup slack is +15.9 ps and hold slack
+2.6 ps, both at sign-off's own extraction. The drop is 0.75186% (5.26 mV)
at the same clock buffer. Electrical, gatesim (20 of 20) and clocks now
pass. The figures of this run stand in ``runs/signoff.csv``.

The hold margin of 2.6 ps is smaller than the 4 to 6 ps by which hold
inside a block can read worse in flat timing, so flat timing is the test
of it.
