.. ===========================================================================
.. engine_route_1.rst    Engine to GDS and its physical sign-off
.. ===========================================================================

=========================================
Run engine_route_1: Engine to GDS
=========================================

1. Run
======

The engine RTL of commit ae52a2f, with the revised row control, was taken
from synthesis to GDS with the flow of commit 51720d3 (``make
engine-finish``, eight threads, 30.5 minutes, 19.7 GB at detailed route).
The clock tree uses wire estimates on M5, and the SRAM clock pins hang on
the register tree. After the tree the SDC is read again with
``clock_tree_built`` set, and setup and hold are repaired at the slow and
fast corners.

2. Result
=========

The flow's figures after extraction, one corner at a time, are given in
the following table.

=======  =========  =========  ==========  ======================
Corner   Setup WNS  Hold WNS   Insertion   Spread at registers
=======  =========  =========  ==========  ======================
slow     +43.2 ps   +36.3 ps   324.7 ps    68.8 ps
fast     +277.2 ps  +7.9 ps    191.9 ps    45.8 ps
=======  =========  =========  ==========  ======================

Global routing had no overflow and detailed routing ended with 0
violations. Utilization rose from 53.5% to 56.7%, mostly from 7,791 hold
buffers on the tile-data inputs, the scan paths and the SRAM inputs.

3. Physical sign-off
====================

``signoff run signoff/bp_engine.toml --only
timing,layout,decks,size,structure,crossings`` was run on this layout
(excerpt in ``excerpts/bp_engine_signoff_physical.txt``). Setup and hold
slack passed in both modes at every corner (setup +42.5 ps, hold +7.9 ps),
as did routing, DRC, LVS, grid, placement, power (76.1 mW) and IR drop
(0.749% against 0.75%). Two checks failed:

::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[3], tile_kind[0] and 1 more
    fail slew/func/TT: 66.429 ps (at most 60),
         g_view[3].u_lane.access_lane[1]$_DFF_P_/CLK; 3 of 4799 pins over

The scan outputs come straight from the last scan flop of each chain, and
two tile-bus inputs meet logic before their buffer, so the flow must put a
buffer at every port after stitching. Three clock pins on one leaf of the
tree exceed the 60 ps slew limit at the typical corner. Both stand in
``signoff/pending``. The bench, gate simulation, coverage, mutants and the
two equivalence checks were not part of this run. The IR drop and power
are estimates, because the SRAM has a typical view only and its 3 mW is
taken from the specification.
