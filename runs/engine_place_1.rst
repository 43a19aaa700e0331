.. ===========================================================================
.. engine_place_1.rst    First placement of the engine
.. ===========================================================================

=========================================
Run engine_place_1: Engine Placement
=========================================

1. Run
======

The engine of commit 340549d was taken through synthesis, floorplan, grid
and placement with the flow of commit ca33af9 (``make engine-place``,
eight threads). The die is 142.2 by 179.3 um, sized for 53.0% utilization
of the scan netlist and SRAMs. The three SRAM columns stand in MY, R0 and
R0, so that the west and middle columns face a shared channel of 58.5 um
and the east column a channel of 29.3 um.

2. Result
=========

Setup was met at the slow corner with ideal clocks. The worst path ran
from the row counter to the coordinate registers of view 7.

::

    Startpoint: u_row_control.row_remaining[0]$_DFFE_PP_
    Endpoint: g_view[7].u_lane.coordinate[13]$_DFF_P_
                                  73.5   slack (MET)

The figures are given in the following table.

=====================  ==========
Figure                 Value
=====================  ==========
Cells, placed          48,392
SLVT share             7.2%
Utilization, placed    53.5%
Scan chains            4 of 1,190 to 1,191 flops
Global-route usage     16.9%, no overflow
=====================  ==========

3. What followed
================

A trial clock tree outside the flow showed the issue clock-gate enables
missing by 87 ps: the end-of-row test was a chain of eight AND gates in
front of ``take`` and every lane's gate enable, and the gate's clock came
163 ps early. The row control was changed so that the end-of-row flag, the
take strobe and every clock-gate enable come from their own flops, and the
clock gate wrapper now uses the LVT cell. The placed worst slack then rose
to +87.2 ps, on the divider's second stage. Hold was not judged here.
