.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

=========================================
Baroque-BP Integration Notes
=========================================

1. Block
========

Baroque-BP is delivered as the hardened top ``bp_top``, a strip of 997.8
by 211.41 um that holds six copies of the hardened engine ``bp_engine``. The projection filter owns the north edge and the DRAM
controller the south edge, so every port is on the west edge, beside the
NoC bridge. Signals route on M1 to M7 and power on M7 to M9. The outline is
the one given at RTL freeze (specification, section 8.6).

2. West-edge pin order
======================

The flow's pin script places every port on the west edge by the following
rule, and writes the resulting order to ``pin_order.txt`` in the top's
build directory. The NoC bridge follows the same order.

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

3. Clocks and resets
====================

The requirements at the clock and reset ports are given in the following
table.

==============  ==============================================================
Port            Requirement
==============  ==============================================================
``clk``         937.5 ps (1.0667 GHz) in functional mode, 10 ns in scan shift.
                Runs during reset.
``clk_cfg``     ``clk`` divided by two, with its rising edges on alternate
                rising edges of ``clk`` at the ports. 10 ns in scan shift,
                with aligned edges. Runs during reset.
``rst_n``       Active low, asserted asynchronously, released at any time.
                At least 16 ``clk`` cycles. Shared with the NoC bridge port.
``rst_cfg_n``   Active low, asserted asynchronously, released at any time.
                At least 8 ``clk_cfg`` cycles.
``scan_en``     0 in functional mode, 1 in scan shift
==============  ==============================================================

The transfers between ``clk`` and ``clk_cfg`` are timed inside the block,
so any offset between their edges at the ports adds to the skew of those
transfers. Either reset may be asserted alone or with the other. The
outcome of each is given in the specification, section 6.2.

4. Budgets
==========

The timing budgets at the ports are given in the following table. Delays
are counted from the mean clock arrival at the block's port registers, and
the sign-off assumes a BUFx4 driver and a 5 fF load at every port.

==========================  ===========  =========  ======================
Ports                       Clock        Delay      Minimum
==========================  ===========  =========  ======================
``m_axi_*``, in and out     ``clk``      375 ps     0 ps
``s_axil_*`` and ``irq``    ``clk_cfg``  1,030 ps   0 ps
``scan_*``, scan shift      both         2,500 ps   0 ps
``rst_n``, ``rst_cfg_n``    none         937.5 ps   Not held, asynchronous
==========================  ===========  =========  ======================

A tile beat reaches the SRAM of the farthest engine 4 cycles after the
registered read data, and a result beat reaches the registered write data
4 cycles after the engine's output register. Both limits are 5 cycles,
and the bridge's read-return credits are sized for the tile path's. The
block issues
reads of at most 16 beats that never cross 512 bytes, at most 4 reads
outstanding, and single-beat writes with at most 32 outstanding. It keeps
``m_axi_rready`` and ``m_axi_bready`` high whenever it is out of reset.

The static IR drop limit of 3% for each rail is shared as 2.25% in the
top grid and 0.75% in the engines. The supply bumps of each rail must be
at most 50 um apart over the strip, with pads on the M9 straps. Each SRAM
is taken at 3 mW, 162 mW for the 54 SRAMs.

5. Hand-off views
=================

The views of each level, ``bp_engine`` and ``bp_top``, are the following.
Make builds them in ``build/LEVEL/`` (``make engine-finish engine-abstract``
and ``make top-finish``).

- GDS (``7_finish.gds``) and, for the engine, a LEF abstract that covers M1
  to M6 (``abstract/bp_engine.lef``)
- Liberty of the engine at the slow, fast and typical corners, each
  written from the finished engine in a session that holds one corner, from
  constraints without a driving cell (``abstract/bp_engine_CORNER.lib``)
- Netlist, with and without supply pins, and SPEF (``7_finish.v``,
  ``7_finish_power.v``, ``7_finish.spef``)
- Constraints for the modes ``func`` and ``shift`` (``constraints/``)

The hand-off also contains the flat timing reports across both levels,
the engine's port budget (specification, section 8.5) and the west-edge
pin order of section 2.
