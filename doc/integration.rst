.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

=========================================
Baroque-BP Integration Notes
=========================================

1. Block
========

Baroque-BP is delivered as the hardened top ``bp_top``, a strip of 997.812
by 211.41 um that holds six copies of the hardened engine ``bp_engine``
(142.452 by 179.28 um). The projection filter owns the north edge and the
DRAM controller the south edge, so every signal pin is on the west edge,
beside the NoC bridge. The top routes signals on M1 to M7 and carries power
on M7 to M9. The outlines are those given at RTL freeze (Baroque-BP
Specification, section 8.6).

2. Hand-off views
=================

``make handoff`` builds the views of both levels into ``build/handoff/``,
one folder for each level, from the finished databases of the flow. The
engine's LEF and timing models are those of ``make engine-abstract``. Every
view is rebuilt when the content of its sources changes, and
``SHA256SUMS`` lists each with its hash. The files of each level ``LEVEL``
are listed in the following table.

==========================  ===================================================
File                        Content
==========================  ===================================================
``LEVEL.gds``               The flow's final GDS. The top's holds the engines'
                            layout.
``LEVEL.lef``               Abstract with the signal and supply pins. The
                            engine is covered on M1 to M6, the top on M1 to M9.
``LEVEL_CORNER.lib``        Timing model at ``slow``, ``fast`` and ``typical``
                            (SS, FF and TT), each written in a session that
                            holds that corner alone
``LEVEL.v``                 Netlist without physical-only cells
``LEVEL_CORNER.spef``       Parasitics of the finished layout for each corner
``LEVEL_MODE.sdc``          Constraints of ``func`` and ``shift``
``bp_top/pin_order.rst``    West-edge pin table of section 7
==========================  ===================================================

The timing models are written from the functional constraints without
their ``set_driving_cell``, which would otherwise count the driver into
every arc. Their arcs count the clock tree's latency at that corner, so
the port timing is seen as sign-off sees it. The mode constraints are the
committed ones, read on the finished layout at the slow and fast corners
and written out with the reference register of every port delay resolved
by name. They therefore need no script of the sign-off command, and they
hold only for the netlist and parasitics of the same build. That register
is the one nearest the mean arrival at both corners, where the sign-off
command picks one at each corner alone. Port slacks read with these
constraints can therefore differ from the sign-off command's by the offset
between the two registers, which was 3.3 ps at the slow corner on the top
of run top_route_3. Paths between registers are unchanged.

The views of release 1.1 are built by ``make handoff`` from the engine of
run engine_route_5 and the top of run top_route_9 attempt e (commit
9db73bb), and those of release 1.0 from the same engine and attempt d
(commit dd639db), whose top differs only in cell flavours. Views of the same scripts built from the top of run
top_route_3 and the engine of run engine_route_3 were read back in
OpenROAD and OpenSTA; those of releases 1.0 and 1.1 have not been read
back apart from what their own build reads. No chip-level tool has read them.

3. Clocks and resets
====================

Both clocks and both resets enter at the west edge. Their requirements at
the ports (Baroque-BP Specification, section 6) are given in the following
table.

==============  ==============================================================
Port            Requirement
==============  ==============================================================
``clk``         937.5 ps (1.0667 GHz) in ``func``, 10 ns in ``shift``. Runs
                during reset.
``clk_cfg``     ``clk`` divided by two (1,875 ps) in ``func``, with each
                rising edge within the offset range below of a rising edge
                of ``clk`` at the ports. 10 ns in ``shift``, with the same
                range. Runs during reset.
``rst_n``       Active low, asserted asynchronously, released at any time.
                At least 16 ``clk`` cycles (15 ns). Shared with the NoC
                bridge.
``rst_cfg_n``   Active low, asserted asynchronously, released at any time.
                At least 8 ``clk_cfg`` cycles (15 ns). Shared with the
                AXI4-Lite master of the control fabric.
``scan_en``     0 in ``func``, 1 in ``shift``
==============  ==============================================================

Either reset may be asserted alone or with the other, and the outcome of
each is given in the Baroque-BP Specification, section 6.2. Each reset is
released through a two-stage synchronizer in its own domain. The
constraints of both modes take 28 ps of setup and 8 ps of hold
uncertainty and 5% of on-chip variation on cells and wires.

Transfers between ``clk`` and ``clk_cfg`` are timed inside the block and
have no synchronizer. They are met for the offsets of the ``clk_cfg``
port edge against the ``clk`` port edge in the following table, where a
positive offset is a later ``clk_cfg`` edge. Both mode SDCs give the range
as the early and late source latency of ``clk_cfg``.

=======  ========================================
Corner   Offset of ``clk_cfg`` against ``clk``
=======  ========================================
Slow     -20 ps to +20 ps
Fast     -20 ps to +20 ps
=======  ========================================

A divide-by-two register on ``clk`` delivers ``clk_cfg`` one
clock-to-output delay late, so the chip's clock tree must take that delay
out at both corners, for example by balancing the two clocks as one tree
to the block's ports. An offset outside the range can miss hold on a
transfer into the register file, which can then miss an event such as
``DONE``. The layouts of releases 1.0 and 1.1 were signed off with
aligned port edges. The worst hold on these transfers is +3.07 ps at the
fast corner in release 1.1 (run top_signoff_10), so there the offset
must stay within about -3 ps to +3 ps. Release 1.0's worst hold overall
is +0.04 ps (run top_signoff_9), so it needs the edges aligned.

4. Port budgets
===============

4.1 Engine
----------

Every engine input comes from a tap register of the top right below the
engine, and every output goes to one. The engine's budget (Baroque-BP
Specification, section 8.5) is given in the following table, counted from
the mean clock arrival at the engine's registers, with a BUFx4 driver and
a 5 fF load at every pin.

=====================  =====  ==================  ==================
Pins                   Clock  ``func``, max, min  ``shift``, max, min
=====================  =====  ==================  ==================
Every input            clk    300 ps, 0 ps        2,500 ps, 0 ps
Every output           clk    300 ps, 0 ps        2,500 ps, 0 ps
=====================  =====  ==================  ==================

The 300 ps are the top's share of the 937.5 ps cycle. The top must meet
them at every one of the six placements, with tap clock to output, wire and
the offset between the two levels' clocks.

4.2 Top
-------

The top's budgets by interface and mode are given in the following table.
Delays are outside the block and count from the mean clock arrival at the
block's port registers, with a BUFx4 driver (``BUFx4_ASAP7_75t_R``) and a
5 fF load at every port.

=======================  =========================  ===========  ==================  ===================
Interface                Ports                      Clock        ``func``, max, min  ``shift``, max, min
=======================  =========================  ===========  ==================  ===================
AXI4 read and write      ``m_axi_*``                ``clk``      375 ps, 0 ps        2,500 ps, 0 ps
AXI4-Lite and interrupt  ``s_axil_*``, ``irq``      ``clk_cfg``  1,030 ps, 0 ps      2,500 ps, 0 ps
Scan inputs              ``scan_en``, ``scan_in``   ``clk``      10 ps, 0 ps         2,500 ps, 0 ps
Scan outputs             ``scan_out``               ``clk``      100 ps, 0 ps        2,500 ps, 0 ps
Resets                   ``rst_n``, ``rst_cfg_n``   none         937.5 ps, not held  937.5 ps, not held
=======================  =========================  ===========  ==================  ===================

The AXI4, AXI4-Lite and ``shift`` figures are the specification's limits.
The scan ports are static in ``func``, and their small outside delays
leave a cycle of repeated wire to the chains that end far down the strip.
The resets are bounded only on their wire to the synchronizers, without
clock latency, and have no hold check.

The tile write takes at most 5 cycles from the registered AXI4 read data
at the west edge to the engine's SRAM write, and the result return at
most 5 cycles from the engine's output register to the W data register
(Baroque-BP Specification, section 8.4). The bridge's read-return
credits are sized for the tile path's.
The block issues reads of at most 16 beats that never cross 512 bytes, at
most 4 reads outstanding, and single-beat writes with at most 32
outstanding. It keeps ``m_axi_rready`` and ``m_axi_bready`` high whenever
it is out of reset. It makes one voxel per engine a cycle only while the
bridge returns the first beat of each read at most
``8 * L / NUM_ENGINES - 7`` cycles after the AR handshake, with the beats
of a read one a cycle, and each write response at most
``32 * L / (B * NUM_ENGINES) - 2`` cycles after the W handshake, for rows
of ``L`` voxels written in ``B`` beats (Baroque-BP Specification, section
4.3). With six engines these bounds are 14 and 83 cycles for rows of 16
voxels, and 163 and 83 cycles for rows of 128 voxels.

4.3 Measured against the budgets
--------------------------------

The figures of flat timing across both levels against these budgets are
given in the following table. They are entered from the flat timing run
(``make check-flat-timing``) of the databases that the views are built
from.

.. begin flat timing figures

The figures below come from ``make check-flat-timing`` inside ``make -k
signoff-checks`` on sign-off runs engine_signoff_7 (the engine of run
engine_route_6) and top_signoff_13 (run top_route_10 after its tune
stage, flow of commit 1019895), whose output is in
``runs/excerpts/bp_top_flat_timing_13.txt``. Arrivals count from the
engine's mean clock arrival, as the budgets do.

=====================================  ======  ======  ==================================================
Budget                                 Mode    Corner  Measured
=====================================  ======  ======  ==================================================
Engine inputs, worst of six copies     func    slow    274.8 ps at engine 3's ``tile_data[8]`` against
                                                       300 ps; 273.1 ps at engine 5's ``tile_data[185]``:
                                                       met
Engine outputs, worst of six copies    func    slow    259.4 ps at engine 3's ``vox_valid`` against
                                                       300 ps: met
Engine scan ports, worst of six        shift   slow    201.6 ps in (engine 3), 147.4 ps out (engine 0)
                                                       against 2.5 ns: met
Engine inputs and outputs, minimum     func    fast    +6.4 ps at engine 5's ``scan_in[2]`` against
                                                       0 ps: met at every copy in both modes
Top ports, setup                       func    slow    met
Whole strip, setup and hold            func    slow    setup +1.2 ps, hold +10.3 ps: met
Whole strip, setup and hold            func    fast    setup +244.5 ps, hold +2.9 ps: met
Whole strip, setup and hold            shift   slow    setup +880.9 ps, hold +10.6 ps: met
Whole strip, setup and hold            shift   fast    setup +908.6 ps, hold +2.9 ps: met
=====================================  ======  ======  ==================================================

The top's ECO stage puts delay buffers on its side of the engine pins
whose minimum budget it finds short, counted from the engine's mean clock
arrival as here. For the maxima it resizes the drivers of slow inputs and
moves a one-output gate that loads an engine output toward the loads it
drives, and the tune stage makes the top's cells on the worst path of
every pin with less than 20 ps of its maximum left SLVT, measured on the
extracted wires.

.. end flat timing figures

5. Supplies
===========

The block has one supply domain, with the pins ``VDD`` and ``VSS`` on M9.
Each rail has 47 straps 1.6 um wide at a pitch of 21.6 um, running north
to south from 1.07 to 210.34 um, and the two rails alternate 10.8 um
apart. M7 and M8 carry the top's grid under them, and the engines' M6
supply pins are joined by the M7 straps that cross them. M8 and M9 carry
no signal.

The static IR drop limit of 3% on each rail is shared between the levels,
since their drops add. The top's grid takes 2.25% and each engine 0.75%.
The drop is analysed with each supply bump modelled as source points along
the M9 straps under its pad, and with each rail's bumps at most 50 um apart
over the strip (Baroque-BP Specification, section 9). The chip's bump plan
must keep to that pitch and put each pad on its rail's straps. Each view
SRAM is taken at 3 mW, 162 mW for the 54 SRAMs, so the drop is an
estimate.

6. What the views leave out
===========================

The views leave out the following.

- The timing models cover ``func`` only, and hold the port arcs alone,
  with no path inside the block and no power. ``shift`` is timed on the
  netlist with its parasitics and constraints.
- The transfers between ``clk`` and ``clk_cfg`` inside the block are not
  in the timing models, which are written without the offset range of
  section 3. The chip's timing therefore does not see them, and the chip
  must hold the offset to that range.
- The kit's extraction rules hold one corner, so the three SPEF files of a
  level are one extraction. The top's SPEF holds the top's nets only, and
  each engine copy takes the engine's SPEF (``read_spef -path``).
- The view SRAM ``fakeram_256x64`` has no layout and stays an empty cell in
  both GDS files. Its timing view is typical only and is derated by 10%
  at every corner, so every figure through it is an estimate.
- The LEF abstracts carry no antenna figures, so the antenna rule on the
  nets that reach the west-edge pins is seen only in the chip's GDS.
- The netlists have no supply pins. The netlist with supply pins
  (``7_finish_power.v``) stays in each level's build folder.
- The views come from the databases in the build folder and carry their
  sign-off state, which the README gives for each level.

7. West-edge pin order
======================

The floorplan places every port on the west edge by the following rule,
and pins do not move after the floorplan. The NoC bridge follows the same
order.

1. Ports go up the edge from the south corner, starting 4 um above it.
2. The ports form the groups of the following table, in that order, with
   2 um between groups.
3. Within a group, ports keep the order of the table, and each vector
   goes in ascending bit order.
4. Pins alternate between M4 and M6, each on the nearest track of its
   layer, at one step for the whole edge (0.224 um at the present height).

The groups are listed in the following table.

=====  ======================================================  ====
Group  Ports, in order                                         Pins
=====  ======================================================  ====
1      ``clk``, ``rst_n``, ``clk_cfg``, ``rst_cfg_n``          4
2      AXI4 read: ``m_axi_ar*`` (addr, len, size, burst,       316
       valid, ready), then ``m_axi_r*`` (data, resp, last,
       valid, ready)
3      AXI4 write: ``m_axi_aw*`` as in group 2, then           350
       ``m_axi_w*`` (data, strb, last, valid, ready), then
       ``m_axi_b*`` (resp, valid, ready)
4      AXI4-Lite: ``s_axil_aw*``, ``s_axil_w*``,               106
       ``s_axil_b*``, ``s_axil_ar*``, then ``s_axil_r*``,
       each channel as its payload, valid, ready
5      ``irq``                                                 1
6      ``scan_en``, ``scan_in``, ``scan_out``                  65
=====  ======================================================  ====

``make pin-order-doc HANDOFF_RUN=RUN`` writes the table below again from
the top's floorplan database, naming the run that made it.

.. begin generated pin order

This table is generated by ``flow/handoff/pin_order.tcl`` from the
database ``2_floorplan.odb`` of run top_route_4 (SHA-256 7ff2affca0f2a8a6).
It lists the 842 signal pins from south to north, with the centre
of each pin shape in um from the strip's south-west corner.

=====================  ===  =====  ========  ========
Pin                    Dir  Layer    X (um)    Y (um)
=====================  ===  =====  ========  ========
``clk``                in   M4        0.150     3.996
``rst_n``              in   M6        0.150     4.240
``clk_cfg``            in   M4        0.150     4.428
``rst_cfg_n``          in   M6        0.150     4.688
``m_axi_araddr[0]``    out  M4        0.150     6.876
``m_axi_araddr[1]``    out  M6        0.150     7.120
``m_axi_araddr[2]``    out  M4        0.150     7.356
``m_axi_araddr[3]``    out  M6        0.150     7.568
``m_axi_araddr[4]``    out  M4        0.150     7.788
``m_axi_araddr[5]``    out  M6        0.150     8.016
``m_axi_araddr[6]``    out  M4        0.150     8.220
``m_axi_araddr[7]``    out  M6        0.150     8.464
``m_axi_araddr[8]``    out  M4        0.150     8.700
``m_axi_araddr[9]``    out  M6        0.150     8.912
``m_axi_araddr[10]``   out  M4        0.150     9.132
``m_axi_araddr[11]``   out  M6        0.150     9.360
``m_axi_araddr[12]``   out  M4        0.150     9.564
``m_axi_araddr[13]``   out  M6        0.150     9.808
``m_axi_araddr[14]``   out  M4        0.150    10.044
``m_axi_araddr[15]``   out  M6        0.150    10.256
``m_axi_araddr[16]``   out  M4        0.150    10.476
``m_axi_araddr[17]``   out  M6        0.150    10.704
``m_axi_araddr[18]``   out  M4        0.150    10.908
``m_axi_araddr[19]``   out  M6        0.150    11.152
``m_axi_araddr[20]``   out  M4        0.150    11.388
``m_axi_araddr[21]``   out  M6        0.150    11.600
``m_axi_araddr[22]``   out  M4        0.150    11.820
``m_axi_araddr[23]``   out  M6        0.150    12.048
``m_axi_araddr[24]``   out  M4        0.150    12.252
``m_axi_araddr[25]``   out  M6        0.150    12.496
``m_axi_araddr[26]``   out  M4        0.150    12.732
``m_axi_araddr[27]``   out  M6        0.150    12.944
``m_axi_araddr[28]``   out  M4        0.150    13.164
``m_axi_araddr[29]``   out  M6        0.150    13.392
``m_axi_araddr[30]``   out  M4        0.150    13.596
``m_axi_araddr[31]``   out  M6        0.150    13.840
``m_axi_araddr[32]``   out  M4        0.150    14.076
``m_axi_araddr[33]``   out  M6        0.150    14.288
``m_axi_araddr[34]``   out  M4        0.150    14.508
``m_axi_araddr[35]``   out  M6        0.150    14.736
``m_axi_araddr[36]``   out  M4        0.150    14.940
``m_axi_araddr[37]``   out  M6        0.150    15.184
``m_axi_araddr[38]``   out  M4        0.150    15.420
``m_axi_araddr[39]``   out  M6        0.150    15.632
``m_axi_arlen[0]``     out  M4        0.150    15.852
``m_axi_arlen[1]``     out  M6        0.150    16.080
``m_axi_arlen[2]``     out  M4        0.150    16.284
``m_axi_arlen[3]``     out  M6        0.150    16.528
``m_axi_arlen[4]``     out  M4        0.150    16.764
``m_axi_arlen[5]``     out  M6        0.150    16.976
``m_axi_arlen[6]``     out  M4        0.150    17.196
``m_axi_arlen[7]``     out  M6        0.150    17.424
``m_axi_arsize[0]``    out  M4        0.150    17.628
``m_axi_arsize[1]``    out  M6        0.150    17.872
``m_axi_arsize[2]``    out  M4        0.150    18.108
``m_axi_arburst[0]``   out  M6        0.150    18.320
``m_axi_arburst[1]``   out  M4        0.150    18.540
``m_axi_arvalid``      out  M6        0.150    18.768
``m_axi_arready``      in   M4        0.150    18.972
``m_axi_rdata[0]``     in   M6        0.150    19.216
``m_axi_rdata[1]``     in   M4        0.150    19.452
``m_axi_rdata[2]``     in   M6        0.150    19.664
``m_axi_rdata[3]``     in   M4        0.150    19.884
``m_axi_rdata[4]``     in   M6        0.150    20.112
``m_axi_rdata[5]``     in   M4        0.150    20.316
``m_axi_rdata[6]``     in   M6        0.150    20.560
``m_axi_rdata[7]``     in   M4        0.150    20.796
``m_axi_rdata[8]``     in   M6        0.150    21.008
``m_axi_rdata[9]``     in   M4        0.150    21.228
``m_axi_rdata[10]``    in   M6        0.150    21.456
``m_axi_rdata[11]``    in   M4        0.150    21.660
``m_axi_rdata[12]``    in   M6        0.150    21.904
``m_axi_rdata[13]``    in   M4        0.150    22.140
``m_axi_rdata[14]``    in   M6        0.150    22.352
``m_axi_rdata[15]``    in   M4        0.150    22.572
``m_axi_rdata[16]``    in   M6        0.150    22.800
``m_axi_rdata[17]``    in   M4        0.150    23.004
``m_axi_rdata[18]``    in   M6        0.150    23.248
``m_axi_rdata[19]``    in   M4        0.150    23.484
``m_axi_rdata[20]``    in   M6        0.150    23.696
``m_axi_rdata[21]``    in   M4        0.150    23.916
``m_axi_rdata[22]``    in   M6        0.150    24.144
``m_axi_rdata[23]``    in   M4        0.150    24.348
``m_axi_rdata[24]``    in   M6        0.150    24.592
``m_axi_rdata[25]``    in   M4        0.150    24.828
``m_axi_rdata[26]``    in   M6        0.150    25.040
``m_axi_rdata[27]``    in   M4        0.150    25.260
``m_axi_rdata[28]``    in   M6        0.150    25.488
``m_axi_rdata[29]``    in   M4        0.150    25.692
``m_axi_rdata[30]``    in   M6        0.150    25.936
``m_axi_rdata[31]``    in   M4        0.150    26.172
``m_axi_rdata[32]``    in   M6        0.150    26.384
``m_axi_rdata[33]``    in   M4        0.150    26.604
``m_axi_rdata[34]``    in   M6        0.150    26.832
``m_axi_rdata[35]``    in   M4        0.150    27.036
``m_axi_rdata[36]``    in   M6        0.150    27.280
``m_axi_rdata[37]``    in   M4        0.150    27.516
``m_axi_rdata[38]``    in   M6        0.150    27.728
``m_axi_rdata[39]``    in   M4        0.150    27.948
``m_axi_rdata[40]``    in   M6        0.150    28.176
``m_axi_rdata[41]``    in   M4        0.150    28.380
``m_axi_rdata[42]``    in   M6        0.150    28.624
``m_axi_rdata[43]``    in   M4        0.150    28.860
``m_axi_rdata[44]``    in   M6        0.150    29.072
``m_axi_rdata[45]``    in   M4        0.150    29.292
``m_axi_rdata[46]``    in   M6        0.150    29.520
``m_axi_rdata[47]``    in   M4        0.150    29.724
``m_axi_rdata[48]``    in   M6        0.150    29.968
``m_axi_rdata[49]``    in   M4        0.150    30.204
``m_axi_rdata[50]``    in   M6        0.150    30.416
``m_axi_rdata[51]``    in   M4        0.150    30.636
``m_axi_rdata[52]``    in   M6        0.150    30.864
``m_axi_rdata[53]``    in   M4        0.150    31.068
``m_axi_rdata[54]``    in   M6        0.150    31.312
``m_axi_rdata[55]``    in   M4        0.150    31.548
``m_axi_rdata[56]``    in   M6        0.150    31.760
``m_axi_rdata[57]``    in   M4        0.150    31.980
``m_axi_rdata[58]``    in   M6        0.150    32.208
``m_axi_rdata[59]``    in   M4        0.150    32.412
``m_axi_rdata[60]``    in   M6        0.150    32.656
``m_axi_rdata[61]``    in   M4        0.150    32.892
``m_axi_rdata[62]``    in   M6        0.150    33.104
``m_axi_rdata[63]``    in   M4        0.150    33.324
``m_axi_rdata[64]``    in   M6        0.150    33.552
``m_axi_rdata[65]``    in   M4        0.150    33.756
``m_axi_rdata[66]``    in   M6        0.150    34.000
``m_axi_rdata[67]``    in   M4        0.150    34.236
``m_axi_rdata[68]``    in   M6        0.150    34.448
``m_axi_rdata[69]``    in   M4        0.150    34.668
``m_axi_rdata[70]``    in   M6        0.150    34.896
``m_axi_rdata[71]``    in   M4        0.150    35.100
``m_axi_rdata[72]``    in   M6        0.150    35.344
``m_axi_rdata[73]``    in   M4        0.150    35.580
``m_axi_rdata[74]``    in   M6        0.150    35.792
``m_axi_rdata[75]``    in   M4        0.150    36.012
``m_axi_rdata[76]``    in   M6        0.150    36.240
``m_axi_rdata[77]``    in   M4        0.150    36.444
``m_axi_rdata[78]``    in   M6        0.150    36.688
``m_axi_rdata[79]``    in   M4        0.150    36.924
``m_axi_rdata[80]``    in   M6        0.150    37.136
``m_axi_rdata[81]``    in   M4        0.150    37.356
``m_axi_rdata[82]``    in   M6        0.150    37.584
``m_axi_rdata[83]``    in   M4        0.150    37.788
``m_axi_rdata[84]``    in   M6        0.150    38.032
``m_axi_rdata[85]``    in   M4        0.150    38.268
``m_axi_rdata[86]``    in   M6        0.150    38.480
``m_axi_rdata[87]``    in   M4        0.150    38.700
``m_axi_rdata[88]``    in   M6        0.150    38.928
``m_axi_rdata[89]``    in   M4        0.150    39.132
``m_axi_rdata[90]``    in   M6        0.150    39.376
``m_axi_rdata[91]``    in   M4        0.150    39.612
``m_axi_rdata[92]``    in   M6        0.150    39.824
``m_axi_rdata[93]``    in   M4        0.150    40.044
``m_axi_rdata[94]``    in   M6        0.150    40.272
``m_axi_rdata[95]``    in   M4        0.150    40.476
``m_axi_rdata[96]``    in   M6        0.150    40.720
``m_axi_rdata[97]``    in   M4        0.150    40.956
``m_axi_rdata[98]``    in   M6        0.150    41.168
``m_axi_rdata[99]``    in   M4        0.150    41.388
``m_axi_rdata[100]``   in   M6        0.150    41.616
``m_axi_rdata[101]``   in   M4        0.150    41.820
``m_axi_rdata[102]``   in   M6        0.150    42.064
``m_axi_rdata[103]``   in   M4        0.150    42.300
``m_axi_rdata[104]``   in   M6        0.150    42.512
``m_axi_rdata[105]``   in   M4        0.150    42.732
``m_axi_rdata[106]``   in   M6        0.150    42.960
``m_axi_rdata[107]``   in   M4        0.150    43.164
``m_axi_rdata[108]``   in   M6        0.150    43.408
``m_axi_rdata[109]``   in   M4        0.150    43.644
``m_axi_rdata[110]``   in   M6        0.150    43.856
``m_axi_rdata[111]``   in   M4        0.150    44.076
``m_axi_rdata[112]``   in   M6        0.150    44.304
``m_axi_rdata[113]``   in   M4        0.150    44.508
``m_axi_rdata[114]``   in   M6        0.150    44.752
``m_axi_rdata[115]``   in   M4        0.150    44.988
``m_axi_rdata[116]``   in   M6        0.150    45.200
``m_axi_rdata[117]``   in   M4        0.150    45.420
``m_axi_rdata[118]``   in   M6        0.150    45.648
``m_axi_rdata[119]``   in   M4        0.150    45.852
``m_axi_rdata[120]``   in   M6        0.150    46.096
``m_axi_rdata[121]``   in   M4        0.150    46.332
``m_axi_rdata[122]``   in   M6        0.150    46.544
``m_axi_rdata[123]``   in   M4        0.150    46.764
``m_axi_rdata[124]``   in   M6        0.150    46.992
``m_axi_rdata[125]``   in   M4        0.150    47.196
``m_axi_rdata[126]``   in   M6        0.150    47.440
``m_axi_rdata[127]``   in   M4        0.150    47.676
``m_axi_rdata[128]``   in   M6        0.150    47.888
``m_axi_rdata[129]``   in   M4        0.150    48.108
``m_axi_rdata[130]``   in   M6        0.150    48.336
``m_axi_rdata[131]``   in   M4        0.150    48.540
``m_axi_rdata[132]``   in   M6        0.150    48.784
``m_axi_rdata[133]``   in   M4        0.150    49.020
``m_axi_rdata[134]``   in   M6        0.150    49.232
``m_axi_rdata[135]``   in   M4        0.150    49.452
``m_axi_rdata[136]``   in   M6        0.150    49.680
``m_axi_rdata[137]``   in   M4        0.150    49.884
``m_axi_rdata[138]``   in   M6        0.150    50.128
``m_axi_rdata[139]``   in   M4        0.150    50.364
``m_axi_rdata[140]``   in   M6        0.150    50.576
``m_axi_rdata[141]``   in   M4        0.150    50.796
``m_axi_rdata[142]``   in   M6        0.150    51.024
``m_axi_rdata[143]``   in   M4        0.150    51.228
``m_axi_rdata[144]``   in   M6        0.150    51.472
``m_axi_rdata[145]``   in   M4        0.150    51.708
``m_axi_rdata[146]``   in   M6        0.150    51.920
``m_axi_rdata[147]``   in   M4        0.150    52.140
``m_axi_rdata[148]``   in   M6        0.150    52.368
``m_axi_rdata[149]``   in   M4        0.150    52.572
``m_axi_rdata[150]``   in   M6        0.150    52.816
``m_axi_rdata[151]``   in   M4        0.150    53.052
``m_axi_rdata[152]``   in   M6        0.150    53.264
``m_axi_rdata[153]``   in   M4        0.150    53.484
``m_axi_rdata[154]``   in   M6        0.150    53.712
``m_axi_rdata[155]``   in   M4        0.150    53.916
``m_axi_rdata[156]``   in   M6        0.150    54.160
``m_axi_rdata[157]``   in   M4        0.150    54.396
``m_axi_rdata[158]``   in   M6        0.150    54.608
``m_axi_rdata[159]``   in   M4        0.150    54.828
``m_axi_rdata[160]``   in   M6        0.150    55.056
``m_axi_rdata[161]``   in   M4        0.150    55.260
``m_axi_rdata[162]``   in   M6        0.150    55.504
``m_axi_rdata[163]``   in   M4        0.150    55.740
``m_axi_rdata[164]``   in   M6        0.150    55.952
``m_axi_rdata[165]``   in   M4        0.150    56.172
``m_axi_rdata[166]``   in   M6        0.150    56.400
``m_axi_rdata[167]``   in   M4        0.150    56.604
``m_axi_rdata[168]``   in   M6        0.150    56.848
``m_axi_rdata[169]``   in   M4        0.150    57.084
``m_axi_rdata[170]``   in   M6        0.150    57.296
``m_axi_rdata[171]``   in   M4        0.150    57.516
``m_axi_rdata[172]``   in   M6        0.150    57.744
``m_axi_rdata[173]``   in   M4        0.150    57.948
``m_axi_rdata[174]``   in   M6        0.150    58.192
``m_axi_rdata[175]``   in   M4        0.150    58.428
``m_axi_rdata[176]``   in   M6        0.150    58.640
``m_axi_rdata[177]``   in   M4        0.150    58.860
``m_axi_rdata[178]``   in   M6        0.150    59.088
``m_axi_rdata[179]``   in   M4        0.150    59.292
``m_axi_rdata[180]``   in   M6        0.150    59.536
``m_axi_rdata[181]``   in   M4        0.150    59.772
``m_axi_rdata[182]``   in   M6        0.150    59.984
``m_axi_rdata[183]``   in   M4        0.150    60.204
``m_axi_rdata[184]``   in   M6        0.150    60.432
``m_axi_rdata[185]``   in   M4        0.150    60.636
``m_axi_rdata[186]``   in   M6        0.150    60.880
``m_axi_rdata[187]``   in   M4        0.150    61.116
``m_axi_rdata[188]``   in   M6        0.150    61.328
``m_axi_rdata[189]``   in   M4        0.150    61.548
``m_axi_rdata[190]``   in   M6        0.150    61.776
``m_axi_rdata[191]``   in   M4        0.150    61.980
``m_axi_rdata[192]``   in   M6        0.150    62.224
``m_axi_rdata[193]``   in   M4        0.150    62.460
``m_axi_rdata[194]``   in   M6        0.150    62.672
``m_axi_rdata[195]``   in   M4        0.150    62.892
``m_axi_rdata[196]``   in   M6        0.150    63.120
``m_axi_rdata[197]``   in   M4        0.150    63.324
``m_axi_rdata[198]``   in   M6        0.150    63.568
``m_axi_rdata[199]``   in   M4        0.150    63.804
``m_axi_rdata[200]``   in   M6        0.150    64.016
``m_axi_rdata[201]``   in   M4        0.150    64.236
``m_axi_rdata[202]``   in   M6        0.150    64.464
``m_axi_rdata[203]``   in   M4        0.150    64.668
``m_axi_rdata[204]``   in   M6        0.150    64.912
``m_axi_rdata[205]``   in   M4        0.150    65.148
``m_axi_rdata[206]``   in   M6        0.150    65.360
``m_axi_rdata[207]``   in   M4        0.150    65.580
``m_axi_rdata[208]``   in   M6        0.150    65.808
``m_axi_rdata[209]``   in   M4        0.150    66.012
``m_axi_rdata[210]``   in   M6        0.150    66.256
``m_axi_rdata[211]``   in   M4        0.150    66.492
``m_axi_rdata[212]``   in   M6        0.150    66.704
``m_axi_rdata[213]``   in   M4        0.150    66.924
``m_axi_rdata[214]``   in   M6        0.150    67.152
``m_axi_rdata[215]``   in   M4        0.150    67.356
``m_axi_rdata[216]``   in   M6        0.150    67.600
``m_axi_rdata[217]``   in   M4        0.150    67.836
``m_axi_rdata[218]``   in   M6        0.150    68.048
``m_axi_rdata[219]``   in   M4        0.150    68.268
``m_axi_rdata[220]``   in   M6        0.150    68.496
``m_axi_rdata[221]``   in   M4        0.150    68.700
``m_axi_rdata[222]``   in   M6        0.150    68.944
``m_axi_rdata[223]``   in   M4        0.150    69.180
``m_axi_rdata[224]``   in   M6        0.150    69.392
``m_axi_rdata[225]``   in   M4        0.150    69.612
``m_axi_rdata[226]``   in   M6        0.150    69.840
``m_axi_rdata[227]``   in   M4        0.150    70.044
``m_axi_rdata[228]``   in   M6        0.150    70.288
``m_axi_rdata[229]``   in   M4        0.150    70.524
``m_axi_rdata[230]``   in   M6        0.150    70.736
``m_axi_rdata[231]``   in   M4        0.150    70.956
``m_axi_rdata[232]``   in   M6        0.150    71.184
``m_axi_rdata[233]``   in   M4        0.150    71.388
``m_axi_rdata[234]``   in   M6        0.150    71.632
``m_axi_rdata[235]``   in   M4        0.150    71.868
``m_axi_rdata[236]``   in   M6        0.150    72.080
``m_axi_rdata[237]``   in   M4        0.150    72.300
``m_axi_rdata[238]``   in   M6        0.150    72.528
``m_axi_rdata[239]``   in   M4        0.150    72.732
``m_axi_rdata[240]``   in   M6        0.150    72.976
``m_axi_rdata[241]``   in   M4        0.150    73.212
``m_axi_rdata[242]``   in   M6        0.150    73.424
``m_axi_rdata[243]``   in   M4        0.150    73.644
``m_axi_rdata[244]``   in   M6        0.150    73.872
``m_axi_rdata[245]``   in   M4        0.150    74.076
``m_axi_rdata[246]``   in   M6        0.150    74.320
``m_axi_rdata[247]``   in   M4        0.150    74.556
``m_axi_rdata[248]``   in   M6        0.150    74.768
``m_axi_rdata[249]``   in   M4        0.150    74.988
``m_axi_rdata[250]``   in   M6        0.150    75.216
``m_axi_rdata[251]``   in   M4        0.150    75.420
``m_axi_rdata[252]``   in   M6        0.150    75.664
``m_axi_rdata[253]``   in   M4        0.150    75.900
``m_axi_rdata[254]``   in   M6        0.150    76.112
``m_axi_rdata[255]``   in   M4        0.150    76.332
``m_axi_rresp[0]``     in   M6        0.150    76.560
``m_axi_rresp[1]``     in   M4        0.150    76.764
``m_axi_rlast``        in   M6        0.150    77.008
``m_axi_rvalid``       in   M4        0.150    77.244
``m_axi_rready``       out  M6        0.150    77.456
``m_axi_awaddr[0]``    out  M4        0.150    79.692
``m_axi_awaddr[1]``    out  M6        0.150    79.888
``m_axi_awaddr[2]``    out  M4        0.150    80.124
``m_axi_awaddr[3]``    out  M6        0.150    80.336
``m_axi_awaddr[4]``    out  M4        0.150    80.556
``m_axi_awaddr[5]``    out  M6        0.150    80.784
``m_axi_awaddr[6]``    out  M4        0.150    81.036
``m_axi_awaddr[7]``    out  M6        0.150    81.232
``m_axi_awaddr[8]``    out  M4        0.150    81.468
``m_axi_awaddr[9]``    out  M6        0.150    81.680
``m_axi_awaddr[10]``   out  M4        0.150    81.900
``m_axi_awaddr[11]``   out  M6        0.150    82.128
``m_axi_awaddr[12]``   out  M4        0.150    82.380
``m_axi_awaddr[13]``   out  M6        0.150    82.576
``m_axi_awaddr[14]``   out  M4        0.150    82.812
``m_axi_awaddr[15]``   out  M6        0.150    83.024
``m_axi_awaddr[16]``   out  M4        0.150    83.244
``m_axi_awaddr[17]``   out  M6        0.150    83.472
``m_axi_awaddr[18]``   out  M4        0.150    83.724
``m_axi_awaddr[19]``   out  M6        0.150    83.920
``m_axi_awaddr[20]``   out  M4        0.150    84.156
``m_axi_awaddr[21]``   out  M6        0.150    84.368
``m_axi_awaddr[22]``   out  M4        0.150    84.588
``m_axi_awaddr[23]``   out  M6        0.150    84.816
``m_axi_awaddr[24]``   out  M4        0.150    85.068
``m_axi_awaddr[25]``   out  M6        0.150    85.264
``m_axi_awaddr[26]``   out  M4        0.150    85.500
``m_axi_awaddr[27]``   out  M6        0.150    85.712
``m_axi_awaddr[28]``   out  M4        0.150    85.932
``m_axi_awaddr[29]``   out  M6        0.150    86.160
``m_axi_awaddr[30]``   out  M4        0.150    86.412
``m_axi_awaddr[31]``   out  M6        0.150    86.608
``m_axi_awaddr[32]``   out  M4        0.150    86.844
``m_axi_awaddr[33]``   out  M6        0.150    87.056
``m_axi_awaddr[34]``   out  M4        0.150    87.276
``m_axi_awaddr[35]``   out  M6        0.150    87.504
``m_axi_awaddr[36]``   out  M4        0.150    87.756
``m_axi_awaddr[37]``   out  M6        0.150    87.952
``m_axi_awaddr[38]``   out  M4        0.150    88.188
``m_axi_awaddr[39]``   out  M6        0.150    88.400
``m_axi_awlen[0]``     out  M4        0.150    88.620
``m_axi_awlen[1]``     out  M6        0.150    88.848
``m_axi_awlen[2]``     out  M4        0.150    89.100
``m_axi_awlen[3]``     out  M6        0.150    89.296
``m_axi_awlen[4]``     out  M4        0.150    89.532
``m_axi_awlen[5]``     out  M6        0.150    89.744
``m_axi_awlen[6]``     out  M4        0.150    89.964
``m_axi_awlen[7]``     out  M6        0.150    90.192
``m_axi_awsize[0]``    out  M4        0.150    90.444
``m_axi_awsize[1]``    out  M6        0.150    90.640
``m_axi_awsize[2]``    out  M4        0.150    90.876
``m_axi_awburst[0]``   out  M6        0.150    91.088
``m_axi_awburst[1]``   out  M4        0.150    91.308
``m_axi_awvalid``      out  M6        0.150    91.536
``m_axi_awready``      in   M4        0.150    91.788
``m_axi_wdata[0]``     out  M6        0.150    91.984
``m_axi_wdata[1]``     out  M4        0.150    92.220
``m_axi_wdata[2]``     out  M6        0.150    92.432
``m_axi_wdata[3]``     out  M4        0.150    92.652
``m_axi_wdata[4]``     out  M6        0.150    92.880
``m_axi_wdata[5]``     out  M4        0.150    93.132
``m_axi_wdata[6]``     out  M6        0.150    93.328
``m_axi_wdata[7]``     out  M4        0.150    93.564
``m_axi_wdata[8]``     out  M6        0.150    93.776
``m_axi_wdata[9]``     out  M4        0.150    93.996
``m_axi_wdata[10]``    out  M6        0.150    94.224
``m_axi_wdata[11]``    out  M4        0.150    94.476
``m_axi_wdata[12]``    out  M6        0.150    94.672
``m_axi_wdata[13]``    out  M4        0.150    94.908
``m_axi_wdata[14]``    out  M6        0.150    95.120
``m_axi_wdata[15]``    out  M4        0.150    95.340
``m_axi_wdata[16]``    out  M6        0.150    95.568
``m_axi_wdata[17]``    out  M4        0.150    95.820
``m_axi_wdata[18]``    out  M6        0.150    96.016
``m_axi_wdata[19]``    out  M4        0.150    96.252
``m_axi_wdata[20]``    out  M6        0.150    96.464
``m_axi_wdata[21]``    out  M4        0.150    96.684
``m_axi_wdata[22]``    out  M6        0.150    96.912
``m_axi_wdata[23]``    out  M4        0.150    97.164
``m_axi_wdata[24]``    out  M6        0.150    97.360
``m_axi_wdata[25]``    out  M4        0.150    97.596
``m_axi_wdata[26]``    out  M6        0.150    97.808
``m_axi_wdata[27]``    out  M4        0.150    98.028
``m_axi_wdata[28]``    out  M6        0.150    98.256
``m_axi_wdata[29]``    out  M4        0.150    98.508
``m_axi_wdata[30]``    out  M6        0.150    98.704
``m_axi_wdata[31]``    out  M4        0.150    98.940
``m_axi_wdata[32]``    out  M6        0.150    99.152
``m_axi_wdata[33]``    out  M4        0.150    99.372
``m_axi_wdata[34]``    out  M6        0.150    99.600
``m_axi_wdata[35]``    out  M4        0.150    99.852
``m_axi_wdata[36]``    out  M6        0.150   100.048
``m_axi_wdata[37]``    out  M4        0.150   100.284
``m_axi_wdata[38]``    out  M6        0.150   100.496
``m_axi_wdata[39]``    out  M4        0.150   100.716
``m_axi_wdata[40]``    out  M6        0.150   100.944
``m_axi_wdata[41]``    out  M4        0.150   101.196
``m_axi_wdata[42]``    out  M6        0.150   101.392
``m_axi_wdata[43]``    out  M4        0.150   101.628
``m_axi_wdata[44]``    out  M6        0.150   101.840
``m_axi_wdata[45]``    out  M4        0.150   102.060
``m_axi_wdata[46]``    out  M6        0.150   102.288
``m_axi_wdata[47]``    out  M4        0.150   102.540
``m_axi_wdata[48]``    out  M6        0.150   102.736
``m_axi_wdata[49]``    out  M4        0.150   102.972
``m_axi_wdata[50]``    out  M6        0.150   103.184
``m_axi_wdata[51]``    out  M4        0.150   103.404
``m_axi_wdata[52]``    out  M6        0.150   103.632
``m_axi_wdata[53]``    out  M4        0.150   103.884
``m_axi_wdata[54]``    out  M6        0.150   104.080
``m_axi_wdata[55]``    out  M4        0.150   104.316
``m_axi_wdata[56]``    out  M6        0.150   104.528
``m_axi_wdata[57]``    out  M4        0.150   104.748
``m_axi_wdata[58]``    out  M6        0.150   104.976
``m_axi_wdata[59]``    out  M4        0.150   105.228
``m_axi_wdata[60]``    out  M6        0.150   105.424
``m_axi_wdata[61]``    out  M4        0.150   105.660
``m_axi_wdata[62]``    out  M6        0.150   105.872
``m_axi_wdata[63]``    out  M4        0.150   106.092
``m_axi_wdata[64]``    out  M6        0.150   106.320
``m_axi_wdata[65]``    out  M4        0.150   106.572
``m_axi_wdata[66]``    out  M6        0.150   106.768
``m_axi_wdata[67]``    out  M4        0.150   107.004
``m_axi_wdata[68]``    out  M6        0.150   107.216
``m_axi_wdata[69]``    out  M4        0.150   107.436
``m_axi_wdata[70]``    out  M6        0.150   107.664
``m_axi_wdata[71]``    out  M4        0.150   107.916
``m_axi_wdata[72]``    out  M6        0.150   108.112
``m_axi_wdata[73]``    out  M4        0.150   108.348
``m_axi_wdata[74]``    out  M6        0.150   108.560
``m_axi_wdata[75]``    out  M4        0.150   108.780
``m_axi_wdata[76]``    out  M6        0.150   109.008
``m_axi_wdata[77]``    out  M4        0.150   109.260
``m_axi_wdata[78]``    out  M6        0.150   109.456
``m_axi_wdata[79]``    out  M4        0.150   109.692
``m_axi_wdata[80]``    out  M6        0.150   109.904
``m_axi_wdata[81]``    out  M4        0.150   110.124
``m_axi_wdata[82]``    out  M6        0.150   110.352
``m_axi_wdata[83]``    out  M4        0.150   110.604
``m_axi_wdata[84]``    out  M6        0.150   110.800
``m_axi_wdata[85]``    out  M4        0.150   111.036
``m_axi_wdata[86]``    out  M6        0.150   111.248
``m_axi_wdata[87]``    out  M4        0.150   111.468
``m_axi_wdata[88]``    out  M6        0.150   111.696
``m_axi_wdata[89]``    out  M4        0.150   111.948
``m_axi_wdata[90]``    out  M6        0.150   112.144
``m_axi_wdata[91]``    out  M4        0.150   112.380
``m_axi_wdata[92]``    out  M6        0.150   112.592
``m_axi_wdata[93]``    out  M4        0.150   112.812
``m_axi_wdata[94]``    out  M6        0.150   113.040
``m_axi_wdata[95]``    out  M4        0.150   113.292
``m_axi_wdata[96]``    out  M6        0.150   113.488
``m_axi_wdata[97]``    out  M4        0.150   113.724
``m_axi_wdata[98]``    out  M6        0.150   113.936
``m_axi_wdata[99]``    out  M4        0.150   114.156
``m_axi_wdata[100]``   out  M6        0.150   114.384
``m_axi_wdata[101]``   out  M4        0.150   114.636
``m_axi_wdata[102]``   out  M6        0.150   114.832
``m_axi_wdata[103]``   out  M4        0.150   115.068
``m_axi_wdata[104]``   out  M6        0.150   115.280
``m_axi_wdata[105]``   out  M4        0.150   115.500
``m_axi_wdata[106]``   out  M6        0.150   115.728
``m_axi_wdata[107]``   out  M4        0.150   115.980
``m_axi_wdata[108]``   out  M6        0.150   116.176
``m_axi_wdata[109]``   out  M4        0.150   116.412
``m_axi_wdata[110]``   out  M6        0.150   116.624
``m_axi_wdata[111]``   out  M4        0.150   116.844
``m_axi_wdata[112]``   out  M6        0.150   117.072
``m_axi_wdata[113]``   out  M4        0.150   117.324
``m_axi_wdata[114]``   out  M6        0.150   117.520
``m_axi_wdata[115]``   out  M4        0.150   117.756
``m_axi_wdata[116]``   out  M6        0.150   117.968
``m_axi_wdata[117]``   out  M4        0.150   118.188
``m_axi_wdata[118]``   out  M6        0.150   118.416
``m_axi_wdata[119]``   out  M4        0.150   118.668
``m_axi_wdata[120]``   out  M6        0.150   118.864
``m_axi_wdata[121]``   out  M4        0.150   119.100
``m_axi_wdata[122]``   out  M6        0.150   119.312
``m_axi_wdata[123]``   out  M4        0.150   119.532
``m_axi_wdata[124]``   out  M6        0.150   119.760
``m_axi_wdata[125]``   out  M4        0.150   120.012
``m_axi_wdata[126]``   out  M6        0.150   120.208
``m_axi_wdata[127]``   out  M4        0.150   120.444
``m_axi_wdata[128]``   out  M6        0.150   120.656
``m_axi_wdata[129]``   out  M4        0.150   120.876
``m_axi_wdata[130]``   out  M6        0.150   121.104
``m_axi_wdata[131]``   out  M4        0.150   121.356
``m_axi_wdata[132]``   out  M6        0.150   121.552
``m_axi_wdata[133]``   out  M4        0.150   121.788
``m_axi_wdata[134]``   out  M6        0.150   122.000
``m_axi_wdata[135]``   out  M4        0.150   122.220
``m_axi_wdata[136]``   out  M6        0.150   122.448
``m_axi_wdata[137]``   out  M4        0.150   122.700
``m_axi_wdata[138]``   out  M6        0.150   122.896
``m_axi_wdata[139]``   out  M4        0.150   123.132
``m_axi_wdata[140]``   out  M6        0.150   123.344
``m_axi_wdata[141]``   out  M4        0.150   123.564
``m_axi_wdata[142]``   out  M6        0.150   123.792
``m_axi_wdata[143]``   out  M4        0.150   124.044
``m_axi_wdata[144]``   out  M6        0.150   124.240
``m_axi_wdata[145]``   out  M4        0.150   124.476
``m_axi_wdata[146]``   out  M6        0.150   124.688
``m_axi_wdata[147]``   out  M4        0.150   124.908
``m_axi_wdata[148]``   out  M6        0.150   125.136
``m_axi_wdata[149]``   out  M4        0.150   125.388
``m_axi_wdata[150]``   out  M6        0.150   125.584
``m_axi_wdata[151]``   out  M4        0.150   125.820
``m_axi_wdata[152]``   out  M6        0.150   126.032
``m_axi_wdata[153]``   out  M4        0.150   126.252
``m_axi_wdata[154]``   out  M6        0.150   126.480
``m_axi_wdata[155]``   out  M4        0.150   126.732
``m_axi_wdata[156]``   out  M6        0.150   126.928
``m_axi_wdata[157]``   out  M4        0.150   127.164
``m_axi_wdata[158]``   out  M6        0.150   127.376
``m_axi_wdata[159]``   out  M4        0.150   127.596
``m_axi_wdata[160]``   out  M6        0.150   127.824
``m_axi_wdata[161]``   out  M4        0.150   128.076
``m_axi_wdata[162]``   out  M6        0.150   128.272
``m_axi_wdata[163]``   out  M4        0.150   128.508
``m_axi_wdata[164]``   out  M6        0.150   128.720
``m_axi_wdata[165]``   out  M4        0.150   128.940
``m_axi_wdata[166]``   out  M6        0.150   129.168
``m_axi_wdata[167]``   out  M4        0.150   129.420
``m_axi_wdata[168]``   out  M6        0.150   129.616
``m_axi_wdata[169]``   out  M4        0.150   129.852
``m_axi_wdata[170]``   out  M6        0.150   130.064
``m_axi_wdata[171]``   out  M4        0.150   130.284
``m_axi_wdata[172]``   out  M6        0.150   130.512
``m_axi_wdata[173]``   out  M4        0.150   130.764
``m_axi_wdata[174]``   out  M6        0.150   130.960
``m_axi_wdata[175]``   out  M4        0.150   131.196
``m_axi_wdata[176]``   out  M6        0.150   131.408
``m_axi_wdata[177]``   out  M4        0.150   131.628
``m_axi_wdata[178]``   out  M6        0.150   131.856
``m_axi_wdata[179]``   out  M4        0.150   132.108
``m_axi_wdata[180]``   out  M6        0.150   132.304
``m_axi_wdata[181]``   out  M4        0.150   132.540
``m_axi_wdata[182]``   out  M6        0.150   132.752
``m_axi_wdata[183]``   out  M4        0.150   132.972
``m_axi_wdata[184]``   out  M6        0.150   133.200
``m_axi_wdata[185]``   out  M4        0.150   133.452
``m_axi_wdata[186]``   out  M6        0.150   133.648
``m_axi_wdata[187]``   out  M4        0.150   133.884
``m_axi_wdata[188]``   out  M6        0.150   134.096
``m_axi_wdata[189]``   out  M4        0.150   134.316
``m_axi_wdata[190]``   out  M6        0.150   134.544
``m_axi_wdata[191]``   out  M4        0.150   134.796
``m_axi_wdata[192]``   out  M6        0.150   134.992
``m_axi_wdata[193]``   out  M4        0.150   135.228
``m_axi_wdata[194]``   out  M6        0.150   135.440
``m_axi_wdata[195]``   out  M4        0.150   135.660
``m_axi_wdata[196]``   out  M6        0.150   135.888
``m_axi_wdata[197]``   out  M4        0.150   136.140
``m_axi_wdata[198]``   out  M6        0.150   136.336
``m_axi_wdata[199]``   out  M4        0.150   136.572
``m_axi_wdata[200]``   out  M6        0.150   136.784
``m_axi_wdata[201]``   out  M4        0.150   137.004
``m_axi_wdata[202]``   out  M6        0.150   137.232
``m_axi_wdata[203]``   out  M4        0.150   137.484
``m_axi_wdata[204]``   out  M6        0.150   137.680
``m_axi_wdata[205]``   out  M4        0.150   137.916
``m_axi_wdata[206]``   out  M6        0.150   138.128
``m_axi_wdata[207]``   out  M4        0.150   138.348
``m_axi_wdata[208]``   out  M6        0.150   138.576
``m_axi_wdata[209]``   out  M4        0.150   138.828
``m_axi_wdata[210]``   out  M6        0.150   139.024
``m_axi_wdata[211]``   out  M4        0.150   139.260
``m_axi_wdata[212]``   out  M6        0.150   139.472
``m_axi_wdata[213]``   out  M4        0.150   139.692
``m_axi_wdata[214]``   out  M6        0.150   139.920
``m_axi_wdata[215]``   out  M4        0.150   140.172
``m_axi_wdata[216]``   out  M6        0.150   140.368
``m_axi_wdata[217]``   out  M4        0.150   140.604
``m_axi_wdata[218]``   out  M6        0.150   140.816
``m_axi_wdata[219]``   out  M4        0.150   141.036
``m_axi_wdata[220]``   out  M6        0.150   141.264
``m_axi_wdata[221]``   out  M4        0.150   141.516
``m_axi_wdata[222]``   out  M6        0.150   141.712
``m_axi_wdata[223]``   out  M4        0.150   141.948
``m_axi_wdata[224]``   out  M6        0.150   142.160
``m_axi_wdata[225]``   out  M4        0.150   142.380
``m_axi_wdata[226]``   out  M6        0.150   142.608
``m_axi_wdata[227]``   out  M4        0.150   142.860
``m_axi_wdata[228]``   out  M6        0.150   143.056
``m_axi_wdata[229]``   out  M4        0.150   143.292
``m_axi_wdata[230]``   out  M6        0.150   143.504
``m_axi_wdata[231]``   out  M4        0.150   143.724
``m_axi_wdata[232]``   out  M6        0.150   143.952
``m_axi_wdata[233]``   out  M4        0.150   144.204
``m_axi_wdata[234]``   out  M6        0.150   144.400
``m_axi_wdata[235]``   out  M4        0.150   144.636
``m_axi_wdata[236]``   out  M6        0.150   144.848
``m_axi_wdata[237]``   out  M4        0.150   145.068
``m_axi_wdata[238]``   out  M6        0.150   145.296
``m_axi_wdata[239]``   out  M4        0.150   145.548
``m_axi_wdata[240]``   out  M6        0.150   145.744
``m_axi_wdata[241]``   out  M4        0.150   145.980
``m_axi_wdata[242]``   out  M6        0.150   146.192
``m_axi_wdata[243]``   out  M4        0.150   146.412
``m_axi_wdata[244]``   out  M6        0.150   146.640
``m_axi_wdata[245]``   out  M4        0.150   146.892
``m_axi_wdata[246]``   out  M6        0.150   147.088
``m_axi_wdata[247]``   out  M4        0.150   147.324
``m_axi_wdata[248]``   out  M6        0.150   147.536
``m_axi_wdata[249]``   out  M4        0.150   147.756
``m_axi_wdata[250]``   out  M6        0.150   147.984
``m_axi_wdata[251]``   out  M4        0.150   148.236
``m_axi_wdata[252]``   out  M6        0.150   148.432
``m_axi_wdata[253]``   out  M4        0.150   148.668
``m_axi_wdata[254]``   out  M6        0.150   148.880
``m_axi_wdata[255]``   out  M4        0.150   149.100
``m_axi_wstrb[0]``     out  M6        0.150   149.328
``m_axi_wstrb[1]``     out  M4        0.150   149.580
``m_axi_wstrb[2]``     out  M6        0.150   149.776
``m_axi_wstrb[3]``     out  M4        0.150   150.012
``m_axi_wstrb[4]``     out  M6        0.150   150.224
``m_axi_wstrb[5]``     out  M4        0.150   150.444
``m_axi_wstrb[6]``     out  M6        0.150   150.672
``m_axi_wstrb[7]``     out  M4        0.150   150.924
``m_axi_wstrb[8]``     out  M6        0.150   151.120
``m_axi_wstrb[9]``     out  M4        0.150   151.356
``m_axi_wstrb[10]``    out  M6        0.150   151.568
``m_axi_wstrb[11]``    out  M4        0.150   151.788
``m_axi_wstrb[12]``    out  M6        0.150   152.016
``m_axi_wstrb[13]``    out  M4        0.150   152.268
``m_axi_wstrb[14]``    out  M6        0.150   152.464
``m_axi_wstrb[15]``    out  M4        0.150   152.700
``m_axi_wstrb[16]``    out  M6        0.150   152.912
``m_axi_wstrb[17]``    out  M4        0.150   153.132
``m_axi_wstrb[18]``    out  M6        0.150   153.360
``m_axi_wstrb[19]``    out  M4        0.150   153.612
``m_axi_wstrb[20]``    out  M6        0.150   153.808
``m_axi_wstrb[21]``    out  M4        0.150   154.044
``m_axi_wstrb[22]``    out  M6        0.150   154.256
``m_axi_wstrb[23]``    out  M4        0.150   154.476
``m_axi_wstrb[24]``    out  M6        0.150   154.704
``m_axi_wstrb[25]``    out  M4        0.150   154.956
``m_axi_wstrb[26]``    out  M6        0.150   155.152
``m_axi_wstrb[27]``    out  M4        0.150   155.388
``m_axi_wstrb[28]``    out  M6        0.150   155.600
``m_axi_wstrb[29]``    out  M4        0.150   155.820
``m_axi_wstrb[30]``    out  M6        0.150   156.048
``m_axi_wstrb[31]``    out  M4        0.150   156.300
``m_axi_wlast``        out  M6        0.150   156.496
``m_axi_wvalid``       out  M4        0.150   156.732
``m_axi_wready``       in   M6        0.150   156.944
``m_axi_bresp[0]``     in   M4        0.150   157.164
``m_axi_bresp[1]``     in   M6        0.150   157.392
``m_axi_bvalid``       in   M4        0.150   157.644
``m_axi_bready``       out  M6        0.150   157.840
``s_axil_awaddr[0]``   in   M4        0.150   160.092
``s_axil_awaddr[1]``   in   M6        0.150   160.336
``s_axil_awaddr[2]``   in   M4        0.150   160.524
``s_axil_awaddr[3]``   in   M6        0.150   160.784
``s_axil_awaddr[4]``   in   M4        0.150   160.956
``s_axil_awaddr[5]``   in   M6        0.150   161.232
``s_axil_awaddr[6]``   in   M4        0.150   161.436
``s_axil_awaddr[7]``   in   M6        0.150   161.680
``s_axil_awaddr[8]``   in   M4        0.150   161.868
``s_axil_awaddr[9]``   in   M6        0.150   162.128
``s_axil_awaddr[10]``  in   M4        0.150   162.300
``s_axil_awaddr[11]``  in   M6        0.150   162.576
``s_axil_awvalid``     in   M4        0.150   162.780
``s_axil_awready``     out  M6        0.150   163.024
``s_axil_wdata[0]``    in   M4        0.150   163.212
``s_axil_wdata[1]``    in   M6        0.150   163.472
``s_axil_wdata[2]``    in   M4        0.150   163.644
``s_axil_wdata[3]``    in   M6        0.150   163.920
``s_axil_wdata[4]``    in   M4        0.150   164.124
``s_axil_wdata[5]``    in   M6        0.150   164.368
``s_axil_wdata[6]``    in   M4        0.150   164.556
``s_axil_wdata[7]``    in   M6        0.150   164.816
``s_axil_wdata[8]``    in   M4        0.150   164.988
``s_axil_wdata[9]``    in   M6        0.150   165.264
``s_axil_wdata[10]``   in   M4        0.150   165.468
``s_axil_wdata[11]``   in   M6        0.150   165.712
``s_axil_wdata[12]``   in   M4        0.150   165.900
``s_axil_wdata[13]``   in   M6        0.150   166.160
``s_axil_wdata[14]``   in   M4        0.150   166.332
``s_axil_wdata[15]``   in   M6        0.150   166.608
``s_axil_wdata[16]``   in   M4        0.150   166.812
``s_axil_wdata[17]``   in   M6        0.150   167.056
``s_axil_wdata[18]``   in   M4        0.150   167.244
``s_axil_wdata[19]``   in   M6        0.150   167.504
``s_axil_wdata[20]``   in   M4        0.150   167.676
``s_axil_wdata[21]``   in   M6        0.150   167.952
``s_axil_wdata[22]``   in   M4        0.150   168.156
``s_axil_wdata[23]``   in   M6        0.150   168.400
``s_axil_wdata[24]``   in   M4        0.150   168.588
``s_axil_wdata[25]``   in   M6        0.150   168.848
``s_axil_wdata[26]``   in   M4        0.150   169.020
``s_axil_wdata[27]``   in   M6        0.150   169.296
``s_axil_wdata[28]``   in   M4        0.150   169.500
``s_axil_wdata[29]``   in   M6        0.150   169.744
``s_axil_wdata[30]``   in   M4        0.150   169.932
``s_axil_wdata[31]``   in   M6        0.150   170.192
``s_axil_wstrb[0]``    in   M4        0.150   170.364
``s_axil_wstrb[1]``    in   M6        0.150   170.640
``s_axil_wstrb[2]``    in   M4        0.150   170.844
``s_axil_wstrb[3]``    in   M6        0.150   171.088
``s_axil_wvalid``      in   M4        0.150   171.276
``s_axil_wready``      out  M6        0.150   171.536
``s_axil_bresp[0]``    out  M4        0.150   171.708
``s_axil_bresp[1]``    out  M6        0.150   171.984
``s_axil_bvalid``      out  M4        0.150   172.188
``s_axil_bready``      in   M6        0.150   172.432
``s_axil_araddr[0]``   in   M4        0.150   172.620
``s_axil_araddr[1]``   in   M6        0.150   172.880
``s_axil_araddr[2]``   in   M4        0.150   173.052
``s_axil_araddr[3]``   in   M6        0.150   173.328
``s_axil_araddr[4]``   in   M4        0.150   173.532
``s_axil_araddr[5]``   in   M6        0.150   173.776
``s_axil_araddr[6]``   in   M4        0.150   173.964
``s_axil_araddr[7]``   in   M6        0.150   174.224
``s_axil_araddr[8]``   in   M4        0.150   174.396
``s_axil_araddr[9]``   in   M6        0.150   174.672
``s_axil_araddr[10]``  in   M4        0.150   174.876
``s_axil_araddr[11]``  in   M6        0.150   175.120
``s_axil_arvalid``     in   M4        0.150   175.308
``s_axil_arready``     out  M6        0.150   175.568
``s_axil_rdata[0]``    out  M4        0.150   175.740
``s_axil_rdata[1]``    out  M6        0.150   176.016
``s_axil_rdata[2]``    out  M4        0.150   176.220
``s_axil_rdata[3]``    out  M6        0.150   176.464
``s_axil_rdata[4]``    out  M4        0.150   176.652
``s_axil_rdata[5]``    out  M6        0.150   176.912
``s_axil_rdata[6]``    out  M4        0.150   177.084
``s_axil_rdata[7]``    out  M6        0.150   177.360
``s_axil_rdata[8]``    out  M4        0.150   177.564
``s_axil_rdata[9]``    out  M6        0.150   177.808
``s_axil_rdata[10]``   out  M4        0.150   177.996
``s_axil_rdata[11]``   out  M6        0.150   178.256
``s_axil_rdata[12]``   out  M4        0.150   178.428
``s_axil_rdata[13]``   out  M6        0.150   178.704
``s_axil_rdata[14]``   out  M4        0.150   178.908
``s_axil_rdata[15]``   out  M6        0.150   179.152
``s_axil_rdata[16]``   out  M4        0.150   179.340
``s_axil_rdata[17]``   out  M6        0.150   179.600
``s_axil_rdata[18]``   out  M4        0.150   179.772
``s_axil_rdata[19]``   out  M6        0.150   180.048
``s_axil_rdata[20]``   out  M4        0.150   180.252
``s_axil_rdata[21]``   out  M6        0.150   180.496
``s_axil_rdata[22]``   out  M4        0.150   180.684
``s_axil_rdata[23]``   out  M6        0.150   180.944
``s_axil_rdata[24]``   out  M4        0.150   181.116
``s_axil_rdata[25]``   out  M6        0.150   181.392
``s_axil_rdata[26]``   out  M4        0.150   181.596
``s_axil_rdata[27]``   out  M6        0.150   181.840
``s_axil_rdata[28]``   out  M4        0.150   182.028
``s_axil_rdata[29]``   out  M6        0.150   182.288
``s_axil_rdata[30]``   out  M4        0.150   182.460
``s_axil_rdata[31]``   out  M6        0.150   182.736
``s_axil_rresp[0]``    out  M4        0.150   182.940
``s_axil_rresp[1]``    out  M6        0.150   183.184
``s_axil_rvalid``      out  M4        0.150   183.372
``s_axil_rready``      in   M6        0.150   183.632
``irq``                out  M4        0.150   185.820
``scan_en``            in   M6        0.150   188.048
``scan_in[0]``         in   M4        0.150   188.268
``scan_in[1]``         in   M6        0.150   188.496
``scan_in[2]``         in   M4        0.150   188.700
``scan_in[3]``         in   M6        0.150   188.944
``scan_in[4]``         in   M4        0.150   189.180
``scan_in[5]``         in   M6        0.150   189.392
``scan_in[6]``         in   M4        0.150   189.612
``scan_in[7]``         in   M6        0.150   189.840
``scan_in[8]``         in   M4        0.150   190.044
``scan_in[9]``         in   M6        0.150   190.288
``scan_in[10]``        in   M4        0.150   190.524
``scan_in[11]``        in   M6        0.150   190.736
``scan_in[12]``        in   M4        0.150   190.956
``scan_in[13]``        in   M6        0.150   191.184
``scan_in[14]``        in   M4        0.150   191.388
``scan_in[15]``        in   M6        0.150   191.632
``scan_in[16]``        in   M4        0.150   191.868
``scan_in[17]``        in   M6        0.150   192.080
``scan_in[18]``        in   M4        0.150   192.300
``scan_in[19]``        in   M6        0.150   192.528
``scan_in[20]``        in   M4        0.150   192.732
``scan_in[21]``        in   M6        0.150   192.976
``scan_in[22]``        in   M4        0.150   193.212
``scan_in[23]``        in   M6        0.150   193.424
``scan_in[24]``        in   M4        0.150   193.644
``scan_in[25]``        in   M6        0.150   193.872
``scan_in[26]``        in   M4        0.150   194.076
``scan_in[27]``        in   M6        0.150   194.320
``scan_in[28]``        in   M4        0.150   194.556
``scan_in[29]``        in   M6        0.150   194.768
``scan_in[30]``        in   M4        0.150   194.988
``scan_in[31]``        in   M6        0.150   195.216
``scan_out[0]``        out  M4        0.150   195.420
``scan_out[1]``        out  M6        0.150   195.664
``scan_out[2]``        out  M4        0.150   195.900
``scan_out[3]``        out  M6        0.150   196.112
``scan_out[4]``        out  M4        0.150   196.332
``scan_out[5]``        out  M6        0.150   196.560
``scan_out[6]``        out  M4        0.150   196.764
``scan_out[7]``        out  M6        0.150   197.008
``scan_out[8]``        out  M4        0.150   197.244
``scan_out[9]``        out  M6        0.150   197.456
``scan_out[10]``       out  M4        0.150   197.676
``scan_out[11]``       out  M6        0.150   197.904
``scan_out[12]``       out  M4        0.150   198.108
``scan_out[13]``       out  M6        0.150   198.352
``scan_out[14]``       out  M4        0.150   198.588
``scan_out[15]``       out  M6        0.150   198.800
``scan_out[16]``       out  M4        0.150   199.020
``scan_out[17]``       out  M6        0.150   199.248
``scan_out[18]``       out  M4        0.150   199.452
``scan_out[19]``       out  M6        0.150   199.696
``scan_out[20]``       out  M4        0.150   199.932
``scan_out[21]``       out  M6        0.150   200.144
``scan_out[22]``       out  M4        0.150   200.364
``scan_out[23]``       out  M6        0.150   200.592
``scan_out[24]``       out  M4        0.150   200.796
``scan_out[25]``       out  M6        0.150   201.040
``scan_out[26]``       out  M4        0.150   201.276
``scan_out[27]``       out  M6        0.150   201.488
``scan_out[28]``       out  M4        0.150   201.708
``scan_out[29]``       out  M6        0.150   201.936
``scan_out[30]``       out  M4        0.150   202.140
``scan_out[31]``       out  M6        0.150   202.384
=====================  ===  =====  ========  ========

.. end generated pin order
