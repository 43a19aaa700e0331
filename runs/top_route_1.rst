.. ===========================================================================
.. top_route_1.rst    First pass of the top to GDS
.. ===========================================================================

=========================================
Run top_route_1: Top to GDS
=========================================

1. Run
======

The top was placed with the flow of commit b6e6218 against the engine's
views from run engine_route_2, then taken through the clock tree, routing
and finish with the flow of commit f3d7d23. The clock tree
and routing read the engine's views as written before its ECO stage (the
ECO changed four buffers inside the engine and no pin), and the finish
stage merged the engine's final GDS. Timing repair was left out of the
clock tree and route stages (``SKIP_REPAIR``), for the reason given in
section 3, so that the layout classes of sign-off could be seen in this
pass.

2. Placement
============

Placement gave a setup WNS of -262.9 ps at the slow corner, all of it on
the scan ports. The functional paths met. The placed top has 47,376
instances, 12,878 scan flops in 8 chains of 1,608 to 1,610 and 24 engine
chains through the top. The west block is at 37.9% and the corridor at
6.7%.

In functional mode the scan ports are timed at the main clock with 10 ps
outside the block for inputs and 100 ps for outputs, and their paths run
the whole strip with no register. Once the engines' views carry their
clock latency, the engine-to-``scan_out`` paths miss by up to 263 ps and
the ``scan_in`` paths by up to 74 ps at placement. The clock tree and
route stages no longer repair these paths (``skip_scan_ports``), and
sign-off still times them. The planned fix is to stitch each engine's
chain through top flops along the corridor, so that no scan net spans
more than one engine pitch.

3. Clock tree
=============

The first tree let the tree builder drive the engines' clock pins early by
their insertion delay. It puts the engines on one macro tree with the 127
clock gates of the top and pads the register tree to meet them, which
left plain and gated registers up to 580 ps apart at the slow corner. The
engines' clock pins now leave the net before the tree, and a trunk of
clock buffers every 80 um along the corridor drives each pin through a
buffer of its own, padded with delay buffers to the mean arrival of the
engine's taps less the engine's insertion delay (312.8 ps slow). The
result after legalization is given in the following table
(``excerpts/bp_top_cts_balance.txt``, which also gives the figures before
legalization).

==============  ==========  ===========  ==========================  ==========
Engine          Taps, mean  Pin arrival  Engine registers less taps  Same, fast
==============  ==========  ===========  ==========================  ==========
0               915.5 ps    649.1 ps     +46.4 ps                    +1.6 ps
1               896.0 ps    624.6 ps     +41.4 ps                    +2.2 ps
2               859.1 ps    598.7 ps     +52.4 ps                    -0.6 ps
3               843.0 ps    599.4 ps     +69.2 ps                    +12.7 ps
4               899.9 ps    611.5 ps     +24.4 ps                    -21.4 ps
5               908.9 ps    700.6 ps     +104.4 ps                   +28.6 ps
==============  ==========  ===========  ==========================  ==========

Before legalization engines 0 to 4 met their targets within 18 ps at the
slow corner; legalization then moved the taps' tree, not the trunk. The
trunk reaches engine 5 too late with no padding at all, so it needs fewer
or faster stages toward the east end. The ``clk_cfg`` tree was brought to
the west block's ``clk`` registers with 27 delay buffers, from -674.1 ps
to +9.7 ps at the slow corner, but it stands at -75.0 ps at the fast
corner, against the specification's 30 ps. A chain of buffers scales
between the corners unlike the wire-heavy ``clk`` tree, so balancing at
both corners needs delay cells matched to the tree, or a shared root for
both clocks.

The register tree is the open problem. With 3,719 plain registers and 127
clock gates spread over the whole strip, the builder still gives the
plain registers and the gated ones separate trees with a mean latency of
919 ps, and individual leaves up to 1,275 ps. The worst path before
repair (``excerpts/bp_top_cts_tree_path.txt``) launches from a plain
register at 1,275.5 ps and is captured behind the write clock gate at
764 ps after the period, so 511 ps of skew stand against a 850 ps path:

::

    1275.5 ^ collector.lane[2].collector_lane.beat_valid$_SDFFE_PP0P_/CLK
    1701.9 ^ m_axi_wdata[177]$_DFF_P_/CLK   (937.5 ps later edge)
    -453.7   slack (VIOLATED)

With this tree the slow corner had a setup WNS of -449.2 ps (TNS
-867 ns) and a hold WNS of -468.8 ps, and the fast corner -399.1 ps of
hold. Timing repair on the first tree had not converged: after 960 passes
its WNS had moved from -310 to -269 ps over 3,437 endpoints, so it was
stopped, and this pass was run without repair.
A skew of this size is a clock structure fault, not a path to buffer.

The planned clock structure follows the data: a compact tree for the west
block, and the corridor trunk also driving one small tree for each
engine's taps, with the engine pin and the tap tree of each engine
balanced against each other and the tile and result pipelines allowed
the small skew between neighbouring engines.

4. Routing and finish
=====================

Global routing left one gcell over capacity, on the engine 0 edge, where
a tile-bus net meets a pin in a gcell that is half over the engine and
has no horizontal M2 track. It kept an overflow of 1 through 100 congestion
iterations, so the route stage now takes 30 and goes past up to four such
gcells. The global route used 14.5% of the resources and 795,806 um of
wire, with M7 almost unused (0.38%).

The timing at global route, with the routed clock nets, is given in the
following table. The clock nets' routes add to the skew of the tree, and
repair_design (slew and capacitance only) changed little.

=======================  ==========  ===========  ==========  ===========
Step                     Setup slow  Setup fast   Hold slow   Hold fast
=======================  ==========  ===========  ==========  ===========
Clock tree, estimated    -449.2 ps   +23.4 ps     -468.8 ps   -399.1 ps
Global route             -935.3 ps   -407.9 ps    -936.1 ps   -828.2 ps
After repair_design      -823.2 ps   -312.0 ps    -815.3 ps   -706.0 ps
=======================  ==========  ===========  ==========  ===========

Detailed routing started at 01:55 with eight threads and had 12,420
violations at 60% of its first pass after 18 minutes. It ended with the
session in its second pass (22,532 violations after the first), so this
run has no GDS and no sign-off run. Run top_route_2 follows it.

5. Clock tree experiment
========================

One more tree was built in a scratch session from the same placement, to
test whether the engines' taps on trees of their own, fed from the
corridor trunk, leave a compact tree for the west block. The tap clock
gates and the few plain tap flops of each engine were moved to a net
driven from the trunk beside the engine, and one tree call covered the
main net, ``clk_cfg``, the six tap nets and every gated net. The engine
pins were not padded. The balance at the slow corner is given in the
following table.

==========================  ================  ===================
Registers                   This tree         Tree of section 3
==========================  ================  ===================
clk, all                    747 to 1,608 ps   772 to 1,330 ps
clk, west block mean        848.6 ps          924.2 ps
Taps of engine 0, mean      1,047.4 ps        915.5 ps
Taps of engine 5, mean      1,601.1 ps        908.9 ps
Setup WNS, slow             -728.3 ps         -449.2 ps
Hold WNS, slow              -673.1 ps         -468.8 ps
==========================  ================  ===================

The west block stayed at about 850 ps, because about 1,000 plain
registers of the tile and result pipelines between the engines remain on
the main net, so its tree still spans the whole strip. The taps follow
the trunk's delay of about 110 ps for each engine pitch. The next
structure therefore puts every corridor register, not only the taps, on
the tree of the nearest engine, keeps the main tree to the west block,
and lets the pipelines between engines take the neighbours' skew, which
runs with the data on the tile bus and against it on the results.
