.. ===========================================================================
.. interface.rst    Ports, registers and bus formats
.. ===========================================================================

=========================================
Baroque-BP Interface
=========================================

1. Overview
===========

Baroque-BP is reached through three interfaces at the west edge of
``bp_top``: an AXI4 master that reads the command list and tile payloads
and writes voxels, an AXI4-Lite slave for configuration and status, and a
level interrupt. Every AXI4 transfer uses one ID, so reads return in order
and write responses return in order. Inside the block, one tile bus runs
from the loader to every engine and one result return runs from each
engine back to the collector.

All multi-bit fields are little-endian: bit 0 of a 256-bit beat is bit 0
of the byte at the lowest address.

2. Parameters
=============

The top is configured by the parameters in the following table.

=================  =======  ==============================================
Parameter          Default  Meaning
=================  =======  ==============================================
``NUM_ENGINES``    6        Engines in the row, 6 to 8
``ENGINE_CHAINS``  4        Scan chains in each engine
``TOP_CHAINS``     8        Scan chains in the top's own logic
``SCAN_CHAINS``    32       ``NUM_ENGINES * ENGINE_CHAINS + TOP_CHAINS``
=================  =======  ==============================================

3. Top-level ports
==================

3.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports of ``bp_top`` are listed in the following
table. ``clk_cfg`` is ``clk`` divided by two, and its rising edges reach
the ports within the range of the Baroque-BP Integration Notes, section 3,
of those of ``clk``.

==================================  =====  ================================
Port                                Dir    Description
==================================  =====  ================================
``clk``                             in     Main clock, 1.0667 GHz
``rst_n``                           in     Main reset, active low,
                                           asynchronous assertion
``clk_cfg``                         in     Register clock, ``clk`` / 2
``rst_cfg_n``                       in     Register reset, active low,
                                           asynchronous assertion
``scan_en``                         in     Scan shift enable, 0 in
                                           ``func``
``scan_in[SCAN_CHAINS-1:0]``        in     Scan chain inputs
``scan_out[SCAN_CHAINS-1:0]``       out    Scan chain outputs
==================================  =====  ================================

Chain ``ENGINE_CHAINS * e + k`` is chain ``k`` of engine ``e``. Chains
``NUM_ENGINES * ENGINE_CHAINS`` and up belong to the top's own logic.

Each engine chain passes one pipeline register of the top in every column
from the west block to its engine on the way in, and one in every column
from its engine back on the way out, so chain ``k`` of engine ``e`` has
``e + 1`` inbound and ``e + 1`` outbound stages. The stages are plain
registers on ``clk`` without clock gate or reset, and they shift in both
modes. Such a chain holds the engine's chain ``k`` and ``2 * (e + 1)``
stages. The engine cuts its scan flops into ``ENGINE_CHAINS`` equal
chains at its placement, rounded up so that only the last can be shorter,
and reports them on the ``chain_lengths`` line of its placement report
(``reports/4_place.scan``). At the engine's placement of run
engine_route_3 there are 4,799 scan flops in chains of 1,200, 1,200, 1,200
and 1,199.

The top cuts its own scan flops, which exclude the stages, into
``TOP_CHAINS`` equal chains in the same way at its placement, so their
length is set there. It is reported on the ``chains`` line of the top's
placement summary (``reports/4_place.summary``).

The chain of every scan port, with its depth in stages and its length in
flops at the engine placement above, is given in the following table. A
bit on ``scan_in[i]`` reaches ``scan_out[i]`` after as many shift cycles
as the chain has flops.

====  =========  ======  =====  =======  ========  ================
Port  Level      Engine  Chain  Inbound  Outbound  Flops
====  =========  ======  =====  =======  ========  ================
0     bp_engine  0       0      1        1         1,202
1     bp_engine  0       1      1        1         1,202
2     bp_engine  0       2      1        1         1,202
3     bp_engine  0       3      1        1         1,201
4     bp_engine  1       0      2        2         1,204
5     bp_engine  1       1      2        2         1,204
6     bp_engine  1       2      2        2         1,204
7     bp_engine  1       3      2        2         1,203
8     bp_engine  2       0      3        3         1,206
9     bp_engine  2       1      3        3         1,206
10    bp_engine  2       2      3        3         1,206
11    bp_engine  2       3      3        3         1,205
12    bp_engine  3       0      4        4         1,208
13    bp_engine  3       1      4        4         1,208
14    bp_engine  3       2      4        4         1,208
15    bp_engine  3       3      4        4         1,207
16    bp_engine  4       0      5        5         1,210
17    bp_engine  4       1      5        5         1,210
18    bp_engine  4       2      5        5         1,210
19    bp_engine  4       3      5        5         1,209
20    bp_engine  5       0      6        6         1,212
21    bp_engine  5       1      6        6         1,212
22    bp_engine  5       2      6        6         1,212
23    bp_engine  5       3      6        6         1,211
24    bp_top                    0        0         Set at placement
25    bp_top                    0        0         Set at placement
26    bp_top                    0        0         Set at placement
27    bp_top                    0        0         Set at placement
28    bp_top                    0        0         Set at placement
29    bp_top                    0        0         Set at placement
30    bp_top                    0        0         Set at placement
31    bp_top                    0        0         Set at placement
====  =========  ======  =====  =======  ========  ================

3.2 AXI4 master
---------------

The AXI4 master ports are listed in the following table. All are in the
``clk`` domain. Fields that the block drives as constants are given with
their value.

=============================  =====  =====================================
Port                           Dir    Description
=============================  =====  =====================================
``m_axi_araddr[39:0]``         out    Read address, 32-byte aligned
``m_axi_arlen[7:0]``           out    Beats minus one, 0 to 15
``m_axi_arsize[2:0]``          out    Constant 5 (32 bytes)
``m_axi_arburst[1:0]``         out    Constant 1 (INCR)
``m_axi_arvalid``              out
``m_axi_arready``              in
``m_axi_rdata[255:0]``         in     Read data
``m_axi_rresp[1:0]``           in     Read response
``m_axi_rlast``                in     Last beat of a burst
``m_axi_rvalid``               in
``m_axi_rready``               out    1 whenever the main domain is out
                                      of reset
``m_axi_awaddr[39:0]``         out    Write address, 32-byte aligned
``m_axi_awlen[7:0]``           out    Constant 0 (one beat a burst)
``m_axi_awsize[2:0]``          out    Constant 5
``m_axi_awburst[1:0]``         out    Constant 1 (INCR)
``m_axi_awvalid``              out
``m_axi_awready``              in
``m_axi_wdata[255:0]``         out    Sixteen voxels
``m_axi_wstrb[31:0]``          out    Two strobe bits for each voxel
``m_axi_wlast``                out    Constant 1
``m_axi_wvalid``               out
``m_axi_wready``               in
``m_axi_bresp[1:0]``           in     Write response
``m_axi_bvalid``               in
``m_axi_bready``               out    1 whenever the main domain is out
                                      of reset
=============================  =====  =====================================

A read burst never crosses a 512-byte boundary, so it never crosses a
4 KB boundary. A read is issued only when every beat of it can be taken.
Each write is a single beat whose address and data are presented together
or in either order, following AXI4. A write burst is issued for every
beat that holds at least one voxel.

3.3 AXI4-Lite slave and interrupt
---------------------------------

The AXI4-Lite ports are listed in the following table. All are in the
``clk_cfg`` domain. Protection fields are not used.

=============================  =====  =====================================
Port                           Dir    Description
=============================  =====  =====================================
``s_axil_awaddr[11:0]``        in     Write address (bits 1:0 ignored)
``s_axil_awvalid``             in
``s_axil_awready``             out
``s_axil_wdata[31:0]``         in
``s_axil_wstrb[3:0]``          in     Byte enables
``s_axil_wvalid``              in
``s_axil_wready``              out
``s_axil_bresp[1:0]``          out    OKAY (0) or SLVERR (2)
``s_axil_bvalid``              out
``s_axil_bready``              in
``s_axil_araddr[11:0]``        in     Read address (bits 1:0 ignored)
``s_axil_arvalid``             in
``s_axil_arready``             out
``s_axil_rdata[31:0]``         out
``s_axil_rresp[1:0]``          out    OKAY (0) or SLVERR (2)
``s_axil_rvalid``              out
``s_axil_rready``              in
``irq``                        out    Level interrupt, ``clk_cfg`` domain
=============================  =====  =====================================

The slave takes one write and one read at a time. A write is performed
when both its address and its data have been accepted.

4. Registers
============

4.1 Register map
----------------

The registers are listed in the following table. Configuration registers
(``CMD_BASE_LO`` to ``WEIGHT8``) can be written only while no job runs and
the main domain is idle. Unlisted offsets read as 0 and answer SLVERR.

=========  ===============  ======  =======================================
Offset     Name             Access  Content
=========  ===============  ======  =======================================
``0x000``  ``ID``           RO      Constant ``0x4250_0100``
``0x004``  ``HWCFG``        RO      [3:0] ``NUM_ENGINES``
``0x008``  ``CTRL``         WO      [0] ``START``: 1 starts a job; reads 0
``0x00C``  ``STATUS``       R/W1C   See 4.2
``0x010``  ``IRQ_EN``       RW      [11:8] interrupt enables for
                                    ``STATUS[11:8]``
``0x020``  ``CMD_BASE_LO``  RW      [31:5] command list address bits
                                    31:5; [4:0] read 0
``0x024``  ``CMD_BASE_HI``  RW      [7:0] command list address bits 39:32
``0x028``  ``CMD_COUNT``    RW      [19:0] commands in the list
``0x02C``  ``ROW_LEN``      RW      [15:0] voxels in a row minus one
``0x030``  ``TRIM``         RW      [1:0] samples dropped at each end
``0x040``  ``STEP0``        RW      [23:0] signed step of view 0,
                                    ``+4`` for each next view
``0x060``  ``STEP8``        RW      [23:0] signed step of view 8
``0x080``  ``WEIGHT0``      RW      [15:0] unsigned weight of view 0,
                                    ``+4`` for each next view
``0x0A0``  ``WEIGHT8``      RW      [15:0] unsigned weight of view 8
=========  ===============  ======  =======================================

All configuration registers reset to 0. Unused bits read 0.

4.2 Status register
-------------------

The bits of ``STATUS`` are listed in the following table. Bits 8 to 11 are
sticky and cleared by writing 1. An interrupt is raised while any sticky
bit and its enable in ``IRQ_EN`` are both 1. ``irq`` is registered and
follows the sticky bits and ``IRQ_EN`` one ``clk_cfg`` cycle later.

=====  =============  =========================================================
Bit    Name           Meaning
=====  =============  =========================================================
0      ``RUNNING``    A start was accepted and its job has not ended
1      ``MAIN_BUSY``  The main domain runs or aborts a job, or is in reset
8      ``DONE``       A job ended normally
9      ``RD_ERR``     A read response was not OKAY
10     ``WR_ERR``     A write response was not OKAY
11     ``CMD_ERR``    A command was malformed and skipped
=====  =============  =========================================================

4.3 Outcomes of colliding requests
----------------------------------

The following table gives the outcome wherever requests meet on one
register or resource of the register file.

=======================================================  ===========================
Case                                                     Outcome
=======================================================  ===========================
Configuration write while ``RUNNING`` or ``MAIN_BUSY``   SLVERR, register unchanged
``START`` while ``RUNNING`` or ``MAIN_BUSY``             SLVERR, no new job
``START`` while the main domain is in reset              SLVERR, no new job
``CTRL`` write with ``START`` = 0                        OKAY, no effect
Write to ``STATUS`` or ``IRQ_EN`` during a job           OKAY, performed
Sticky event in the cycle of its W1C write               The bit stays set
Partial byte enables                                     Only enabled bytes are
                                                         written
=======================================================  ===========================

5. Command list
===============

A job executes ``CMD_COUNT`` commands read in order from ``CMD_BASE``.
Each command is one 256-bit beat. Bits 255:254 give the opcode, and bits
253:251 the engine. The fields of the two command kinds are listed in the
following table.

======  =============  =========  =============================================
Opcode  Command        Bits       Field
======  =============  =========  =============================================
0       Row header     250:216    Row address bits 39:5 in memory
0       Row header     215:0      Start coordinate of view ``v`` in bits
                                  ``24v+23 : 24v``
1       Tile           250:216    Payload address bits 39:5
1       Tile           25:16      Beat count, 1 to 576
1       Tile           9:0        First beat, 0 to 575
======  =============  =========  =============================================

Unused bits are ignored. Opcodes 2 and 3, an engine number of
``NUM_ENGINES`` or more, a beat count of 0 and a tile that runs past beat
575 are malformed: the command is skipped and ``CMD_ERR`` is set.

Beat ``k`` of a tile payload, at payload address ``+ 32k``, holds tile
beat ``first + k`` of the engine's tile image. Tile beat ``b`` holds image
words ``4b`` to ``4b + 3``, word ``4b + j`` in bits ``64j+63 : 64j``.
Image word ``n`` is word ``n / 9`` of view ``n mod 9``.

Commands keep their order for each engine. A header for one engine may
pass a tile command for another engine that waits or streams. A tile
command starts streaming only when no row of its engine is outstanding.

6. Engine data
==============

6.1 Tile words
--------------

Each view SRAM holds 256 words of 64 bits. Word ``a`` holds samples
``3a``, ``3a+1``, ``3a+2`` and ``3a+3`` of the view in bits 15:0, 31:16,
47:32 and 63:48, so both neighbors of an interpolation come in one read.
Samples are signed 16-bit values. The tile covers samples 0 to 768.

6.2 Voxel computation
---------------------

Voxel ``k`` of a row (``k`` = 0 to ``ROW_LEN``) is computed from nine
views as follows. All arithmetic is exact.

1. The coordinate of view ``v`` is ``c = (start_v + k * STEP_v) mod 2^24``,
   unsigned with 10 integer bits ``i = c[23:14]`` and 14 fraction bits
   ``f = c[13:0]``.
2. If ``i >= 768`` the coordinate is outside the tile and the sample is
   ``x_v = 0``. Otherwise the word is ``i / 3``, the lane ``l = i mod 3``,
   ``s0`` is sample ``l`` of the word and ``s1`` sample ``l + 1``, and
   ``x_v = s0 + (((s1 - s0) * f + 8192) >> 14)`` with an arithmetic
   shift.
3. Each view gets its rank ``r_v``, the number of views ``u`` with
   ``x_u < x_v``, or ``x_u == x_v`` and ``u < v``. The order is total.
4. View ``v`` is kept when ``TRIM <= r_v <= 8 - TRIM``.
5. ``S`` is the sum of ``WEIGHT_v * x_v`` and ``W`` the sum of
   ``WEIGHT_v`` over the kept views.
6. If ``W = 0`` the voxel is 0. Otherwise the voxel is
   ``sign(S) * floor((2|S| + W) / (2W))``, the quotient rounded half away
   from zero. It always lies between the smallest and largest kept sample,
   so it needs no saturation.

7. Tile bus
===========

The tile bus runs from the loader through each engine's taps to the
engine. It has no back-pressure. Its fields are listed in the following
table.

=======================  ===================================================
Signal                   Content
=======================  ===================================================
``tile_valid``           A beat for this engine or a broadcast is on the
                         bus; each tap passes only those
``tile_kind[1:0]``       0 tile, 1 header, 2 steps, 3 weights
``tile_engine[2:0]``     Target engine for kinds 0 and 1
``tile_index[11:0]``     Kind 0: [11:8] view ``v`` and [7:0] address ``a``
                         of word 0
``tile_data[255:0]``     Payload, see below
=======================  ===================================================

The payload of each kind is given in the following table.

====  ===========  ============================================================
Kind  Bits         Content
====  ===========  ============================================================
0     64j+63:64j   Word ``j`` (0 to 3), written to view ``(v + j) mod 9`` at
                   address ``a`` or ``a + 1`` where ``v + j >= 9``
1     215:0        Nine start coordinates, as in the header command
2     215:0        Nine signed steps, view ``v`` in bits ``24v+23 : 24v``
2     231:216      ``ROW_LEN``
3     143:0        Nine weights, view ``v`` in bits ``16v+15 : 16v``
3     145:144      ``TRIM``
====  ===========  ============================================================

At the start of a job the loader sends one steps beat and one weights beat
to all engines, before any other beat of the job.

8. Engine ports
===============

The ports of ``bp_engine`` are listed in the following table. They lie on
the engine's south edge in one order, the same for every copy, which the
flow's pin script gives. Every output comes from a register, and every
input goes to a register at the pins. ``rst_n``, ``vox_hold`` and the tile
control bits also pass a few gates into the flops that enable the clock
gates one cycle ahead.

===================================  =====  ===================================
Port                                 Dir    Description
===================================  =====  ===================================
``clk``                              in     Main clock
``rst_n``                            in     Synchronous reset, active low
``engine_id[2:0]``                   in     Engine number, tied at the top
``tile_valid``                       in     Tile bus
``tile_kind[1:0]``                   in     Tile bus
``tile_engine[2:0]``                 in     Tile bus
``tile_index[11:0]``                 in     Tile bus
``tile_data[255:0]``                 in     Tile bus
``vox_hold``                         in     Freeze request from the collector
``vox_valid``                        out    A voxel is presented
``vox_data[15:0]``                   out    Voxel value
``vox_last``                         out    Last voxel of a row
``stat_busy``                        out    A row, a waiting header or a
                                            voxel is in the engine
``stat_hdr_taken``                   out    One-cycle pulse when the waiting
                                            header becomes the current row
``scan_en``                          in     Scan shift enable
``scan_in[ENGINE_CHAINS-1:0]``       in     Scan chain inputs
``scan_out[ENGINE_CHAINS-1:0]``      out    Scan chain outputs
===================================  =====  ===================================

8.1 Engine behavior
-------------------

The engine holds a current row and one waiting header. A header beat for
the engine fills the waiting slot. When the current row has issued its
last voxel, or no row is current, and a header waits, it becomes the
current row, and ``stat_hdr_taken`` pulses once. The engine then issues
one voxel a cycle. It issues no read in a cycle with a tile write, and
none while ``vox_hold`` holds it.

While ``vox_hold`` is seen, the issue stage stops. The stages after the
SRAM are frozen two cycles after the issue stage stops and released two
cycles after it restarts. The output registers are never frozen. In a
frozen cycle they present ``vox_valid``, ``vox_last`` and
``stat_hdr_taken`` as 0, so each voxel and each pulse is presented once.

The outcomes where requests meet in the engine are listed in the
following table.

==================================================  ================================
Case                                                Outcome
==================================================  ================================
Tile write and voxel read on one SRAM in one cycle  The write is performed and the
                                                    read is not issued in that cycle
Header while the waiting slot is full               The new header replaces the
                                                    waiting one; the loader's header
                                                    credit prevents this case
``vox_hold`` during a tile stream                   Tile writes go on; only reads
                                                    stop
Steps or weights beat during a row                  Taken at once; the loader sends
                                                    them only at a job's start
==================================================  ================================

9. Results and collector
========================

Voxel ``k`` of a row goes to byte address ``row_address + 2k``. Beat
``b`` of a row holds voxels ``16b`` to ``16b + 15`` and is written to
``row_address + 32b``, voxel ``16b + j`` in bits ``16j+15 : 16j`` with
strobe bits ``2j`` and ``2j+1``. The last beat of a row that is not a
multiple of sixteen voxels long is written with strobes for its voxels
only. Writes of one engine are issued in order; the order between
engines is free.

10. Jobs
========

Software writes the configuration registers and then ``START``. The
register file marks the job as running with the start write itself. The
loader sends the steps and weights beats and then executes the command
list.

A job ends when all of the following hold: every command of the list has
been executed or skipped, no command or payload read is outstanding, no
tile command waits or streams, every engine's outstanding row count is
zero, every engine is idle, the collector is empty and every write
response has returned. ``DONE`` is then set and ``RUNNING`` cleared.

An AXI4 read or write response other than OKAY sets ``RD_ERR`` or
``WR_ERR``. The data of such a read is used as returned, and the job goes
on.

11. Resets
==========

Each reset may be asserted at its port at any time and is taken into its
own domain through a two-stage synchronizer, so the domain is in reset from
the third rising edge of its clock after the port falls until the third
edge after it rises. Every port holds its valid and ready outputs low while
the logic behind it is in reset.

A reset of ``rst_n`` alone abandons the job, holds every AXI4 valid and
ready low and returns the engines to idle. The register file then clears
``RUNNING``. A reset of ``rst_cfg_n`` alone returns the registers to
their reset values and makes the main domain abort the job: it issues no
new transfer, completes every outstanding AXI4 transfer, drops the data
of outstanding reads, resets the engines and restores every header credit.
``MAIN_BUSY`` stays 1 until the abort is complete, and the register file
refuses ``START`` and configuration writes until then.

The minimum length of ``rst_n`` is 16 ``clk`` cycles and that of
``rst_cfg_n`` is 8 ``clk_cfg`` cycles. The derivation is in the
specification.
