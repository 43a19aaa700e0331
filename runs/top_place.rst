.. ===========================================================================
.. top_place.rst    Placements of the top level
.. ===========================================================================

=========================================
Runs top_place: Top-Level Placement
=========================================

1. Runs
=======

The top was placed four times with the flow of ``flow/top/`` (``make
top-place``), each time with the engine's abstract LEF and timing model
written from the engine's placed database. The engine pitch is 152.06 um,
so every channel is 9.61 um, and the taps of each engine are fenced in the
corridor under its pin field.

2. Eight engines (top_place_8)
==============================

With ``NUM_ENGINES`` = 8 the strip came out 1,300 um long, and the top's
own logic had 52,404 cells against the size limit of 42,000. Placed WNS
was -545.7 ps. The loader's output register reached the taps of engine 7
with -88.6 ps. This run led to the choice of six engines (``sizing.rst``).

3. Six engines, first RTL (top_place_6a)
========================================

With six engines the strip is 997.8 by 211.4 um. Placed WNS was -423.4 ps
(TNS -20,630 ps). The failing classes were these:

=====================================================  ==========
Path class                                             Slack
=====================================================  ==========
Top chain end to ``scan_out[30]``                      -423 ps
``scan_in`` port to engine scan pins, functional mode  -335 ps
``loader.queue_head`` to ``loader.row_count``          -137.9 ps
Engine ``stat_busy`` tap to job control                -133.1 ps
``m_axi_awready`` to the collector FIFO                -61.3 ps
Loader output register to the taps of engine 5         +8.8 ps
=====================================================  ==========

The scan ports had the AXI4 budget of 375 ps in functional mode, where they
carry no data, and got a budget of their own. The loader now registers the
head command's decode when the entry is written, job control registers each
engine's idle term before the OR, and the AXI4 ready inputs reach only the
load enables of the W and AW registers, with a spare beat register behind
the W data register. The same revision brought the top from 42,445 to
40,087 cells.

4. Six engines, revised RTL (top_place_6b)
==========================================

Commit 51720d3 placed with WNS -97.2 ps and TNS -3,894 ps. Utilization was
35.4% in the west block and 7.0% in the corridor rows. The worst paths are
given below (``excerpts/bp_top_place_paths_6b.txt``).

::

    Startpoint: scan_in[23] (input port clocked by clk)
    Endpoint: engine_column[5].engine_core
                                 -97.2   slack (VIOLATED)
    Startpoint: collector.lane[3].collector_lane.fifo_head[0]$_SDFFE_PP0P_
    Endpoint: loader.row_count[8]$_SDFF_PP0_
                                 -47.6   slack (VIOLATED)
    Startpoint: collector.lane[0].collector_lane.beat_valid$_SDFFE_PP0P_
    Endpoint: m_axi_wdata[166]$_DFF_P_
                                 -43.2   slack (VIOLATED)

The scan inputs still had 100 ps outside the block, and a scan input that
crosses the whole strip to engine 5 needs about 650 ps of repeated wire.
They now take 10 ps, since they are static in functional mode. The
row-done strobes of the collector are registered before the loader's row
counters, which removes the second path.

5. Six engines, final constraints (top_place_6c)
================================================

The RTL of commit 5599ea2 with the flow of commit dc532d8 placed with WNS
-37.6 ps and TNS -95.4 ps, within the 47 ps that the trial netlist allows.
Global placement no longer diverged with a step limit of 1.02. The worst
paths are given below (``excerpts/bp_top_place_paths_6c.txt``).

::

    Startpoint: scan_in[20] (input port clocked by clk)
    Endpoint: engine_column[5].engine_core
                                 -37.6   slack (VIOLATED)
    Startpoint: scan_in[19] (input port clocked by clk)
    Endpoint: engine_column[4].engine_core
                                 -27.7   slack (VIOLATED)
    Startpoint: loader.fetch_left[13]$_SDFFE_PP0P_
    Endpoint: loader.fetch_address[33]$_DFFE_PP_
                                  -0.8   slack (VIOLATED)

The functional paths are within 1 ps. The remaining misses are scan inputs
that cross the strip to engines 4 and 5 in functional mode, where the
engine's port budget leaves them about 600 ps for 800 to 900 um of wire.
The planned fix is a scan input register stage in each engine's tap
column, or ports for the far engines' chains placed by the flow's pin
script nearest the corridor. Utilization was 37.8% in the west block and
6.4% in the corridor rows, with 46,573 instances. The clock tree and
routing of the top were not run.
