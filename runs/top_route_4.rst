.. ===========================================================================
.. top_route_4.rst    Top with column scan stages and the station
.. ===========================================================================

=================================================
Run top_route_4: Top with scan stages and station
=================================================

1. Run
======

The top RTL of commit 0f3336d registers every engine scan chain in each
column that it passes and sends the tile bus and the results of engines 3
to 5 through the mid-strip station (specification, sections 3.2, 7 and
8.4). It was taken through the top flow by ``make top-finish``, on 8
threads to placement and on 14 from the clock tree on. Placement and the
clock tree are those of commit 0c78e49, and the route stage that of commit
ad5cd22, which repairs setup only on global routes (section 4).
The top was placed from the views of the placed engine while the engine
routed (run engine_route_4), since the engine's LEF view is the same file
at both stages and the top's floorplan is stamped by its content. Its
clock tree and later stages read the finished engine's views. A clean
``make signoff`` places the top from the finished views instead, so its
placement can differ slightly from this run's.

2. Placement
============

Synthesis gave 41,881 cells with 13,382 flops, against the top's planned
size of 42,000. The placement (``reports/4_place.summary``) has 13,214
scan flops on eight top chains of 1,650 and 1,652, and the 168 chain
stages of the engine chains (48 under engine 0, down to 8 under engine
5) as plain flops. The 340 station cells lie in their 80 um fence before
engine 3. The west block is at 37.8% and the corridor at 7.0%. Setup met
at placement, on the placed engine's views, with ideal clocks.

On this placement ``make check-floorplan-top`` passed its 15 items, among
them ``scan_stages`` (48, 40, 32, 24, 16 and 8 stages in columns 0 to 5,
each in the band under its engine) and ``station_fence`` (336 registers
and 4 clock gates in the fence). ``make check-scan-shift-top`` flushed
all 32 chains, the engine chains through their stages (chain 13, for
example, 1,208 flops). Each of the four bad inputs failed its own item: a
stage moved one pitch west, a station register moved out of its fence, a
tied engine scan input and a skipped stage.

3. Clock tree
=============

The clock regions of run top_route_3 were built again. Their balance at
the slow corner (``reports/5_cts.balance``) is given in the following
table, as arrivals at the registers and at each engine's clock pin.

====================  ============  ============  ============
Region                Before pads   After pads    Pads
====================  ============  ============  ============
West block            392.4 ps      1,052.2 ps    22
Column 0 registers    492.4 ps      1,058.2 ps    24
Engine 0 pin          229.6 ps      727.0 ps      19
Column 5 registers    917.6 ps      1,052.9 ps    4
Engine 5 pin          736.1 ps      736.1 ps      0
====================  ============  ============  ============

The trunk reaches each engine about 100 ps after the one before it, so
engine 5's pin at 736.1 ps plus the engine's insertion of 311.6 ps sets a
target of 1,047.7 ps for every region, and the west block takes 22 delay
buffers to reach it. The insertion is therefore still more than a period
(class 4 of the closure work was not attempted). A shorter trunk, for
example on M7 with fewer and larger buffers, would lower the target and
the padding with it.

Setup was met after the tree's repair (+13.6 ps slow, from -132.6 ps
before it). Hold repair added about 15,600 delay buffers (BUFx2) on the
scan hops and took the fast corner's hold from -147.6 ns of TNS to
-10.0 ns, and then stopped at ``regfile.write_data_held`` (-89.0 ps,
RSZ-0064), a scan hop from a ``clk`` register into a ``clk_cfg`` one.
``clk_cfg`` stands 15.4 ps after the west block at the slow corner and
46.9 ps at the fast one, over the specification's 30 ps, until the ECO
stage trims it on extracted parasitics.

4. Global route
===============

The global route left no gcell over capacity (one at engine 0's edge in
runs top_route_2 and top_route_3). The figures are given in the
following table, from ``reports/6_route_grt.summary`` and
``reports/6_route_repaired.summary``.

========================  ===========  ==========  ==========  ===========
Step                      Setup slow   Hold slow   Hold fast   Instances
========================  ===========  ==========  ==========  ===========
Global route              -8.3 ps      -42.8 ps    -47.2 ps    67,595
After setup repair        +10.4 ps     n/a         n/a         n/a
========================  ===========  ==========  ==========  ===========

Setup at global route is -8.3 ps, against -233.3 ps in run top_route_3:
the scan ports and the single hop to the far engines no longer set it.
The worst path is now the hop from column 0's tile registers to the
station's (``station.engine_column[3].column_data[186]``), whose capture
clock arrives 154 ps before the launch clock.

``vox_hold``, which still reaches every engine's tap in one hop from the
collector, meets setup with +38.2 ps at engine 5 and +148.1 ps at engine 3
at the slow corner after this repair (wires estimated from placement on
the globally routed database, ``6_route_grt.odb``), so the hop is kept
(Baroque-BP Design Review, section 3, finding F).

Hold repair on the global routes was started and stopped. It had taken
hold from -47.2 to -9.7 ps in 17 minutes and mended about 7 endpoints a
minute, since every buffer waits for an incremental route. The route
stage now repairs setup only, and hold is left to the ECO stage on the
extracted parasitics. The stage was started again from the clock tree.

5. Detailed route
=================

Detailed routing started from that gate's figures: no gcell over
capacity, setup +10.4 ps at the slow corner, and the west block at 44.2%
of its rows (``reports/6_route_repaired.summary``), on 14 threads. The
first pass left 27,100 violations in 38.8 minutes with a peak of 28.7 GB
(25,760 in 30.0 minutes in run top_route_3), while a CI run shared the
machine at low priority. The second pass took them to 3,257 in 60.0
minutes, with a peak of 31.8 GB (2,800 in 38.0 minutes in run
top_route_3). The run was ended in its third pass, so it has no finished
detailed route, ECO stage, finish or sign-off run.

6. Result
=========

The changed RTL removed the top's worst setup paths: at global route
setup is -8.3 ps before repair and +10.4 ps after it, where run top_route_3
was at -310.2 and -233.3 ps, and the global route has no overflow. The
engine's scan ports are registered under every engine, so their budget no
longer spans the strip; flat timing has not yet measured it. Hold at the
fast corner is -47.2 ps at global route and is left to the ECO stage.

7. Next
=======

- The ECO stage and the finish of this run, then the top's sign-off run
  and flat timing on it, with the engine port budget of every copy.
- Clock trunk: it reaches each engine about 100 ps after the one before,
  so engine 5's pin sets a target of 1,047.7 ps for every region and the
  west block takes 22 delay buffers. A faster trunk (fewer, larger
  buffers on M7) would lower the insertion and the padding with it.
- Clock gates shared across regions: the tile registers of column 0
  (``engine_column[0].column_data``) hang on the loader's output clock
  gate in the west block's tree, while ``column_select`` is on column 0's
  own tree. After the tree, the scan hop between them missed hold by
  67.7 ps at the fast corner, and the station's registers were clocked
  154 ps before column 0's tile registers at the slow corner, which set
  the worst setup at global route. The balance should treat each gated
  branch by where its registers lie.
