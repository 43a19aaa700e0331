.. ===========================================================================
.. specification.rst    Baroque-BP design specification
.. ===========================================================================

=========================================
Baroque-BP Specification
=========================================

1. Design
=========

Baroque-BP is the backprojector of a breast tomosynthesis reconstruction
chip. It makes voxels from nine filtered views and rejects, at each voxel,
the samples that calcifications and clips cast into other slices. It is
implemented in ASAP7 at 1.0667 GHz as two levels. The top, ``bp_top``,
holds the tile loader, the result collector, the AXI4-Lite register file
and the tap registers. It instantiates ``NUM_ENGINES`` copies of one
hardened partition, ``bp_engine``, each with nine view SRAMs
(``fakeram_256x64``, 16.72 by 42.0 um).

Ports, registers, command and tile-bus formats and the voxel arithmetic
are given in the Baroque-BP Interface. This specification covers the
structure behind them, the behaviour at limits and in reset, the
floorplan, the clocking and the budgets.

1.1 Size
--------

``NUM_ENGINES`` is set within 6 to 8 to come nearest to 222,000 placed
cells. The counts of the first synthesis and placement, on which that
choice rests, are given in the following table (run records sizing and
engine_place_1).

=====================  =========  ===========  ==========  ============
Level                  Instances  Cells each   SRAMs each  Cells
=====================  =========  ===========  ==========  ============
``bp_engine``          6          48,400       9           290,400
``bp_top``, own logic  1          40,100       0           40,100
Total                                          54          330,500
=====================  =========  ===========  ==========  ============

The engine cells are placed cells and the top's are synthesized cells.
With these counts, 6, 7 and 8 engines give about 330,000, 385,000 and
440,000 cells, so ``NUM_ENGINES`` is 6. The engine is about 1.9 times
the plan's estimate of 26,000 cells, mostly in its eighteen multiplier
trees.

2. Engine
=========

2.1 Operation
-------------

An engine makes one voxel a cycle while its tiles are resident. For each
of the nine views a coordinate stepper adds the view's step to the view's
coordinate, and the SRAM word that holds both interpolation neighbours is
read. The two samples are selected and interpolated. A compare network
ranks the nine samples, the ``TRIM`` lowest and highest are dropped, and
the weighted mean of the rest is divided out with rounding. The
arithmetic is exact and is given in the Baroque-BP Interface, section 6.2.

The engine holds a current row and one waiting header. When the waiting
header becomes the current row, ``stat_hdr_taken`` pulses once. The engine
issues no read in a cycle with a tile write, and none while ``vox_hold``
holds it.

2.2 Pipeline
------------

The engine pipeline is given in the following table. Every input is
registered at the pins and every output comes from a register. A voxel
leaves the output register 19 cycles after its SRAM address is
registered.

==========================  ======  ============================================
Stage                       Cycles  Content
==========================  ======  ============================================
Input                       1       Registers at the engine pins
Issue                       2       Coordinate stepper, then word and lane
                                    (``i / 3`` as a multiply by 683), SRAM
                                    address and enable
Read                        2       SRAM access, SRAM output registered
                                    unchanged
Lane select                 1       Both samples selected, their difference
Interpolate                 2       Fraction multiply in two 7-bit halves, then
                                    rounding and add
Compare, partial products   1       36 comparisons, and each sample times the
                                    two bytes of its weight
Rank, products              1       Ranks and keep mask, products combined
Weighted sum                2       Masked carry-save trees of nine terms for
                                    ``S`` and ``W``, then final adders
Divide                      9       ``2|S| + W`` and the multiples of ``2W``,
                                    then eight stages of two quotient bits
Output                      1       ``vox_data``, ``vox_valid``, ``vox_last``
                                    and status registered at the pins
==========================  ======  ============================================

A stage holds at most two dependent compare or add-and-select levels,
since three compare levels take about 1.26 ns at the slow corner. Each
divider stage forms its two quotient bits from three subtractions in
parallel, because two dependent restoring steps take about 1,030 ps. The
sign is applied to the quotient as it enters the output register.

2.3 Rank network
----------------

The samples are not sorted. Each of the 36 pairs of views ``u < v`` has
one comparator, which gives ``b(u,v) = 1`` when ``x_u <= x_v``, so a tie
puts the lower view first and the order is total. The rank of view ``v``
is the number of views before it in that order::

    r_v = sum over u < v of b(u,v)  +  sum over u > v of (1 - b(v,u))

The ranks of the nine views are a permutation of 0 to 8, and ``r_v`` is
the position that a sort by value, then view, gives to ``x_v``. The keep
mask ``TRIM <= r_v <= 8 - TRIM`` therefore selects the same samples as
sorting and dropping ``TRIM`` at each end. The weighted mean does not
depend on the order of its terms, so no sample is moved. The network takes
two stages, where a compare-exchange sort of nine values takes 25 elements
in seven levels.

2.4 Behaviour at limits
-----------------------

The engine's behaviour at the limits of its inputs is given in the
following table.

====================================  ========================================
Case                                  Behaviour
====================================  ========================================
Coordinate outside the tile           The sample is 0 (``i >= 768``). It takes
                                      part in ranking and weighting as any
                                      other sample.
Coordinate at ``i = 767``             Word 255, lane 2, interpolated between
                                      samples 767 and 768 of the tile
Coordinate overflow                   The coordinate wraps modulo 2^24. A
                                      coordinate below 0 wraps to an integer
                                      part of 768 or more and reads 0.
Weight sum of kept views is 0         The voxel is 0.
Saturation                            None is needed. An interpolated sample
                                      lies between its two neighbours, and a
                                      voxel between the smallest and largest
                                      kept sample.
``TRIM`` = 0                          All nine views are kept.
``TRIM`` = 3                          Three views are kept, ranks 3 to 5.
``ROW_LEN`` = 0                       A row of one voxel, with ``vox_last``
                                      set
====================================  ========================================

2.5 Freeze
----------

While ``vox_hold`` is 1 at the input register, the issue stage does not
advance. It reads its held slot again every cycle, and the stages after
the SRAM take only the first read of each slot. Those stages are frozen
through clock gates two cycles after the issue stage stops and released
two cycles after it restarts, because the SRAM access and its output
register lie between them. A tile-write cycle carries no slot and counts
as an advance of the issue stage.

The output registers are never frozen. A voxel is presented only in the
cycle after the last divider stage was loaded, and in every other cycle
``vox_valid``, ``vox_last`` and ``stat_hdr_taken`` are 0, so each voxel
and each pulse is presented once. A header taken while the output is
frozen is pulsed in the next cycle that is not.

3. Tile loader
==============

3.1 Commands
------------

The loader is the AXI4 read master. At the start of a job it sends one
steps beat and one weights beat to all engines. It then reads the command
list, ``CMD_COUNT`` beats from ``CMD_BASE``, into a command queue of 8
entries. A command read is issued only when the queue has room for every
beat of it, and at most 4 reads are outstanding. A malformed command is
found as it arrives and is skipped at the head of the queue, where
``CMD_ERR`` is set.

A row header is sent as one header beat. A tile command is taken into
the tile slot, which holds one tile command at a time, and its payload is
read in bursts of at most 16 beats that never cross a 512-byte boundary.
When both want the read address channel, command and payload reads
alternate. ``m_axi_rready`` is 1 whenever the main domain is out of reset.

3.2 Tile bus
------------

The tile bus carries one beat a cycle and has no back-pressure. The
loader drives one select line for each engine in place of a shared valid.
A select is 1 for a beat that the engine takes (its own tile and header
beats, and every steps and weights beat), and it is the engine's
``tile_valid`` after the tap. The taps of other engines therefore do not
load the beat. For each tile beat the loader counts the address and view
of its first word and sends them on ``tile_index``, so the engine needs no
division in its write cycle. A tile write takes the SRAM port for its
cycle.

The engines from ``STATION_FIRST`` = ``NUM_ENGINES`` / 2 on (the far
engines, 3 to 5) take the bus through the station (``bp_station``), a
register stage in the corridor at mid-strip, and return their results and
status through it. Every beat and header of one engine takes the same
path, so the order of an engine's beats is kept, and a far engine sees
each beat one cycle later than a near one.

3.3 Header credits and row counts
---------------------------------

The loader holds one header credit for each engine. Sending a header
takes the credit, and the engine's ``stat_hdr_taken`` pulse returns it 3
cycles after the header becomes the current row. The next header reaches
the engine's waiting slot 4 cycles later, so rows of 8 voxels or more
never wait for their header. At a far engine the station adds one cycle
in each direction, so the credit returns after 4 cycles and the next
header arrives 5 cycles after that, and rows of 10 voxels or more never
wait. Headers leave the command queue in list order, so in a list that
mixes engines a near engine's next header can wait behind a far one's,
and the bound of 10 voxels then holds for every engine.

For each engine the loader counts the rows whose header has been sent
and whose last voxel has not yet been packed in the collector. It sends a
header only while this count is below 4, the depth of the engine's row
address queue in the collector. With each header it pushes the row
address into that queue.

3.4 Tile interlock and order
----------------------------

Tile beats are sent to an engine only while its row count is zero, so a
tile set is never replaced under a row that still reads it. Commands keep
their order for each engine. A header for another engine passes a tile
command that waits in the slot for its engine's rows to end or streams, so
a tile load of one engine does not starve the others of headers. A
command behind a second tile command waits until the slot is free.

4. Collector
============

4.1 Data path
-------------

Each engine's results enter the collector through an input register and a
voxel FIFO of 16 entries. The FIFO feeds a packing register, which fills
with sixteen voxels, and a beat register, which holds one full beat. While
the FIFO is empty and the packing register can take a voxel, the voxel
passes the FIFO, so the FIFO adds no cycle to the result path.

The W data register takes full beats from the beat registers in turn,
starting after the engine served last. It takes a beat directly from a
packing register only when no beat register is full. Each write presents
its address and data together, and at most 32 writes are outstanding.

A row that is not a multiple of sixteen voxels ends with a partial beat,
written with strobes for its voxels only. Each beat is written to its
engine's row address from the address queue, plus 32 bytes for each beat
before it in the row. The writes of one engine keep their order, and the
order between engines is free.

4.2 Hold round trip and threshold
---------------------------------

The collector registers ``vox_hold``, shared by every engine, as 1 while
the occupancy that any engine's FIFO will have after the current edge is
at or above a threshold. The voxels that can still be written to that
FIFO after the edge at which ``vox_hold`` is set (edge 0) are counted in
the following table, with one voxel arriving at every edge.

======  ===================================================================
Edge    Event
======  ===================================================================
0       ``vox_hold`` set, FIFO at the threshold
1       Tap register under each engine
2       Engine input register. The issue stage does not advance at edge 3.
3, 4    The stages after the SRAM advance for the last two times.
5       The output register loads the last voxel, one edge after the last
        advance of the stage before it.
6       Tap register
7       Collector input register
8       FIFO write of the last voxel
======  ===================================================================

At a far engine the station register lies between the tap and the
collector input register, so the last voxel is written at edge 9. The
hold itself still reaches every tap in one hop. Voxels are written at
edges 1 to 9, so a FIFO of depth ``D`` takes the threshold ``D - 9``.
Since the occupancy rises by at most one a cycle, it is exactly at the
threshold when the hold is set. The FIFO has 16 entries and the threshold
is 7, so the voxels of a far engine's round trip fill it exactly and none
is lost. A near engine's round trip leaves one entry free. A release follows only a
blocked write path, so it does not lower the sustained rate.

The FIFO replaces a hold taken from the packing register alone. A row of
17 voxels ends in a partial beat of one voxel, after which a new beat is
packed, so the packing register can be full and waiting while the voxels
of the round trip arrive. With ``m_axi_wready`` low, or with three engines
completing beats in one cycle, they would overflow it. The FIFO holds
them whatever the row length.

4.3 Throughput
--------------

Each engine issues one voxel a cycle while its tiles are resident, its
rows are 16 voxels or longer, the W channel takes a beat every cycle, the
read latency is at most ``8 * L / NUM_ENGINES - 7`` cycles and the
write-response latency is at most ``32 * L / (B * NUM_ENGINES) - 2``
cycles, for rows of ``L`` voxels written in ``B`` beats. The read latency
is counted from the AR handshake to the first R handshake of a read whose
beats return one a cycle, and the write-response latency from the W
handshake to the B handshake. Rows of fewer than 10 voxels can wait for
the header credit (section 3.3), and rows of fewer than about 10 voxels
for the row address queue. Eight engines with rows of 17 voxels fill 16
beats in 17 cycles, which the W channel takes at one beat a cycle.

The latency bounds follow from the command queue and the write limit. A
command read is issued once 4 of the 8 queue entries are free, counting
the reads in flight. An entry takes 3 cycles from its pop to the AR
handshake of its refill and 1 cycle from the R handshake back to the
head, and a read of 4 beats ends 3 cycles after its first beat, so 8
headers pass the queue in every read latency plus 7 cycles, while the
engines take ``NUM_ENGINES / L`` headers a cycle. Each of the 32
outstanding writes is held from the load of the W data register for the
write-response latency plus 2 cycles, while the engines make
``B * NUM_ENGINES / L`` writes a cycle. With six engines the bounds are 14
and 83 cycles for rows of 16 voxels, and 163 and 83 cycles for rows of
128 voxels.

5. Jobs, errors and limits
==========================

5.1 Job end
-----------

A job ends when every command has been executed and nothing is pending.
The conditions are the following:

- ``CMD_COUNT`` commands have left the command queue, each executed or
  skipped, and the steps and weights beats have been sent.
- No tile command is in the slot, and no read is outstanding.
- Every engine's row count is zero and every engine's ``stat_busy`` is 0.
- Every collector FIFO, packing register, beat register and row address
  queue is empty.
- The W data register is empty and every write response has returned.

The conditions must hold for 5 consecutive cycles, which covers the delay
of ``stat_busy`` through the engine's output register, the tap and the
station. The
first two conditions keep a job from ending while the loader is between
tiles, when the row counts are zero and the collector is empty. ``DONE``
is then set and ``RUNNING`` cleared. A job with ``CMD_COUNT`` = 0 sends
the steps and weights beats and ends.

5.2 Events
----------

The main domain holds each of its four events (job end, read error, write
error and malformed command) as a level from its first occurrence in a
job until the next start. The register file sets the sticky bit in
``STATUS`` on the rising edge of that level. Each sticky bit is therefore
set at most once a job, and a bit cleared during a job is not set again by
a later event of the same kind in that job. An event that occurs during
an abort is not recorded.

5.3 Error responses
-------------------

The responses to errors are given in the following table. The outcomes of
refused register writes are given in the Baroque-BP Interface, section
4.3.

============================================  ================================
Case                                          Response
============================================  ================================
AXI4 read response other than OKAY            ``RD_ERR`` is set. The data is
                                              used as returned, and the job
                                              goes on.
AXI4 write response other than OKAY           ``WR_ERR`` is set, and the job
                                              goes on.
Malformed command                             The command is skipped and
                                              ``CMD_ERR`` is set.
AXI4-Lite access to an unlisted offset        SLVERR. A read returns 0.
Write to ``ID`` or ``HWCFG``                  OKAY and no effect
============================================  ================================

An AXI4 response is never refused, since ``m_axi_rready`` and
``m_axi_bready`` are 1 whenever the main domain is out of reset. A read
response with an error still counts its beat, so a burst always ends with
its last beat.

6. Clocks and resets
====================

6.1 Clocks
----------

The clocks are listed in the following table. Both enter at the west
edge, and each rising edge of ``clk_cfg`` reaches its port within the
range of the Baroque-BP Integration Notes, section 3, of a rising edge of
``clk``.

===========  ================  =================  ===========================
Clock        Period, ``func``  Period, ``shift``  Domain
===========  ================  =================  ===========================
``clk``      0.9375 ns         10 ns              Loader, collector, taps,
                                                  every engine
``clk_cfg``  1.875 ns          10 ns              AXI4-Lite register file
===========  ================  =================  ===========================

``clk_cfg`` is ``clk`` divided by two outside the block and is synchronous
to it, so transfers between the two are timed across that range and need
no synchronizer.
The tree of ``clk_cfg`` is built to the insertion delay of ``clk`` at the
west-block registers, within 30 ps at the slow and fast corners. A
``clk`` tree that reaches engine 7 is several hundred picoseconds deep at
the west block, and without this balance every static configuration bit
read by the main domain would need as much hold delay.

``START`` crosses from ``clk_cfg`` to ``clk`` as a toggle, which the main
domain echoes back. Events, ``MAIN_BUSY`` and the echo cross from ``clk``
to ``clk_cfg`` as levels, since a toggle could change twice between two
``clk_cfg`` edges. The register file takes every status bit of one
main-domain change at the same ``clk_cfg`` edge, so ``DONE`` is set at
the edge at which ``RUNNING`` and ``MAIN_BUSY`` clear. A write is refused
on the ``RUNNING`` and ``MAIN_BUSY`` levels that a read of ``STATUS`` in
its cycle returns. The configuration registers are read by the main
domain as static values, and the start write itself marks the job as
running.

6.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` and ``rst_cfg_n``,
asserted asynchronously at the port and released through a two-stage
synchronizer (``bp_sync``) in its own domain. All logic after the
synchronizers is reset synchronously, because the kit's scan flip-flops
have no asynchronous reset. Clocks run during reset, and every clock gate
is enabled while the reset of its domain is asserted. The top resets the
engines through their ``rst_n``, which passes a register in the west block
and one in each tap. Each tap clears its own valid bits with the reset it
passes on.

Each domain samples the synchronized reset of the other. The register
that receives the start toggle takes its present value in every cycle,
and a start is taken only while both domains are out of reset and no
abort runs, so a reset neither creates nor loses a start. Every port holds its valid and ready outputs low while
the logic behind it is in reset.

The outcome of each reset is given in the following table.

=======================  =====================================================
Reset                    Outcome
=======================  =====================================================
``rst_n`` alone          The job is abandoned. Every AXI4 valid and ready is
                         held low, and the engines return to idle. The NoC
                         bridge shares ``rst_n``, so no response of an
                         abandoned transaction arrives after it. The engines
                         leave reset one cycle after the main domain. The
                         main domain's busy level stays 1 while that release
                         passes the taps and falls at the seventh ``clk``
                         edge after ``rst_n`` rises, and ``MAIN_BUSY`` reads
                         0 from the next ``clk_cfg`` edge. The register file
                         keeps its configuration, and ``RUNNING`` clears at
                         that edge with ``MAIN_BUSY``.
``rst_cfg_n`` alone      The registers return to their reset values and
                         ``irq`` falls. The main domain aborts the job. It
                         issues no new transfer, completes every outstanding
                         AXI4 transfer, drops the data of outstanding reads
                         and restores every header credit. It holds the
                         engines in reset for at least 16 cycles, until the
                         register reset has ended and every transfer is
                         complete. ``MAIN_BUSY`` stays 1 until then and 4
                         cycles more.
Both together            Both domains return to reset values. The domain
                         released first sees the other still in reset. If
                         the register file is released first, ``START`` gets
                         SLVERR until the main domain is idle. If the main
                         domain is released first, it completes an abort
                         with nothing outstanding once ``rst_cfg_n`` is
                         released.
=======================  =====================================================

A tile whose payload was in flight when either reset came must be loaded
again.

While ``MAIN_BUSY`` is 1 the register file answers ``START`` and every
configuration write with SLVERR. A ``START`` written after a ``clk_cfg``
reset therefore never reaches a main domain that is still aborting.

6.3 Minimum reset lengths
-------------------------

A synchronizer of two stages asserts its output two or three edges after
the port falls and releases it two or three edges after the port rises.
A port held low for ``L`` cycles therefore gives at least ``L - 1``
cycles of synchronized reset. The ``rst_n`` edges that the synchronized
reset must cover are counted in the following table, where it is
asserted just after edge 0.

====  ========================================================================
Edge  Event
====  ========================================================================
1     Collector, loader and register of the engine reset take the reset.
      The engine output register loads the last voxel that its tap passes.
2     Tap takes the reset and the last voxel
3     Tap drops the engine's later voxels. The collector input register,
      or at a far engine the station, which would take the last voxel,
      must still be in reset.
4     Engine logic and its opened clock gates take the reset
====  ========================================================================

The synchronized reset must cover edges 1 to 3, and the engines then get
a reset as long as the main domain's, so the port needs at least 4
cycles. The ``clk_cfg`` domain sees a main reset of 2 cycles or more at
one of its edges.

The station takes the main reset at the same edge as the loader. A tile
beat whose R handshake is at the first ``clk`` edge after ``rst_n`` falls
therefore never reaches a far engine, which keeps the tile data it held,
while the tap of a near engine can still write that beat.

A synchronized ``rst_cfg_n`` drops the AXI4-Lite ready outputs at once.
At the next ``clk_cfg`` edge the register file, its opened clock gates
and the valid outputs take the reset, and the main domain has already
sampled it at the ``clk`` edge in between and started the abort. One cycle of
synchronized reset is enough, so the port needs at least 2 ``clk_cfg``
cycles.

The minimum length of ``rst_n`` is 16 ``clk`` cycles, and that of
``rst_cfg_n`` is 8 ``clk_cfg`` cycles, which is also 16 ``clk`` cycles.
Both are four times the need, so a register added to a reset path in
layout or a third synchronizer stage leaves them unchanged. An abort holds
the engine reset for at least the same 16 cycles. The abort itself can last as
long as an outstanding AXI4 transfer and is covered by ``MAIN_BUSY``, not
by the reset length.

6.4 Clock trees of the top
--------------------------

The top's ``clk`` tree is built in regions, since one tree over the whole
strip was about 900 ps deep and left plain and gated registers up to
580 ps apart (run top_route_1). The regions are the west block and one
column for each engine, which holds the engine's clock pin and the tap
registers and clock gates under it. The regions are given in the
following table.

==================  ====================================  =======================
Region              Source                                Balanced to
==================  ====================================  =======================
West block          Root buffer at the ``clk`` port,      The common target
                    delay buffers, the builder's tree
Engine column taps  Trunk buffer under the engine,        The common target
                    delay buffers, a small tree
Engine clock pin    Trunk buffer under the engine,        The common target less
                    delay buffers                         the engine's insertion
                                                          delay
``clk_cfg``         Its port, wire steps along the        The west block, within
                    corridor, delay buffers, its tree     30 ps at the slow and
                                                          fast corners
==================  ====================================  =======================

The trunk is a chain of clock buffers along the south of the corridor,
one at the corner of the west block and one under each engine, about
150 um apart. It reaches the last engine's pin about 700 ps after the port
at the slow corner, and that pin plus the engine's insertion delay
(313 ps) sets the common target of about 1,020 ps. Within each region
the tree builder keeps registers behind a clock gate on a tree of their own,
which arrives a gate and a subtree later, so the plain registers' tree is
delayed at its root to the gated registers' mean first.

Delay buffers scale between the corners more than wire does, so the
``clk_cfg`` delay is a mix of delay buffers and clock buffers 150 um apart
along the corridor, in the counts that meet the slow and the fast corner
together. Once the top is routed, the mix is set again on the extracted
wires by steps that change no wire: delay buffers change flavour, and a
pair of neighbouring delay buffers may become a pair of inverters of the
same footprint.

7. Scan
=======

Every flip-flop is on a scan chain at both levels (full scan). Each
engine has ``ENGINE_CHAINS`` = 4 chains and the top's own logic has
``TOP_CHAINS`` = 8, so the top has ``SCAN_CHAINS`` = 32 chain ports,
mapped as given in the Baroque-BP Interface, section 3.1. Chains are
inserted after synthesis and stitched by placement location, and no
chain ends on the first stage of a synchronizer.

Each engine chain runs from its port to its engine and back through one
plain register (``bp_scan_stage``) in every engine column it passes. Engine
``e`` has ``e + 1`` stages on the way in and ``e + 1`` on the way out, so
its chains are ``2(e + 1)`` flops longer than inside the engine. The last
inbound stage and the first outbound stage lie in the engine's tap fence,
so every engine scan pin meets a register right below it, and no scan wire
is longer than an engine pitch. The stages are not scan flops and are not
on the top's own chains. They have no reset and shift in every cycle, so in
a capture cycle they pass the chain data on as in shift. Chain lengths and
depths are given in the Baroque-BP Interface, section 3. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 100 MHz, with their edges as in
section 6.1. Every clock gate (``ICGx1``) takes ``scan_en`` on its test
enable. Clock gates, SRAMs and synchronizers are instantiated through the
wrappers ``bp_clock_gate``, ``bp_view_ram`` and ``bp_sync``.

8. Floorplan
============

8.1 Engine outline
------------------

Engine utilization is 53%, counted as the area of the synthesized cells,
with every flip-flop taken as its scan twin, plus the SRAMs, over the
core area. The engine's height is fixed by the strip and its core width
follows from this area. The derivation from the synthesized netlist of
run engine_route_1 is given in the following table.

=========================================  ====================
Quantity                                   Value
=========================================  ====================
Cells, synthesized                         49,384
Cell area with scan twins                  6,486.5 um2
SRAM area, 9 x 16.72 x 42.0 um             6,320.2 um2
Core area at 53%                           24,168 um2
Die height, on the 2.16 um grid            179.28 um
Core height, 2.16 um margins               174.96 um
Core width                                 138.13 um
Die width                                  142.45 um
=========================================  ====================

Placement, the clock tree and hold buffers raise the utilization to 56.7%
in the routed engine.

The nine SRAMs stand in three columns of three at the north of the core,
at a pitch of 43.2 um, which is their height rounded up to the 2.16 um
grid. They leave a south band about 45 um tall for the compare, weight,
sum and divide stages next to the pins. Every signal pin of an SRAM lies
on its west edge on M4, along the 42.0 um side, so each column is placed
with its pins facing a vertical logic channel. The west column (MY) and
the middle column (R0) share one channel, which serves six SRAMs and gets
two thirds of the free width (41.9 um). The east column (R0) stands at
the core's east edge and faces the second channel (21.0 um). Each
view's stepper, lane select and interpolator are placed at its SRAM's
pins.

The engine's 309 pins are spread along its south edge on M5, in one order
for every copy, with the clock in the middle and the tile data on both
sides of it.

8.2 Strip outline
-----------------

The strip is about 998 um long and 211 um tall, with the west edge
toward the NoC bridge. The projection filter lies to the north and the
DRAM controller to the south, so every port is on the west edge. The west
block holds the ports, the loader, the collector and the register file.
The outline is built up as in the following table.

==============================================  ================
Part                                            Size
==============================================  ================
West block, full height                         90.24 um
6 engines at 142.45 um                          854.7 um
5 channels between engines at 9.61 um           48.1 um
East margin                                     4.8 um
Length                                          997.8 um
Corridor                                        28.08 um
Engine                                          179.28 um
North margin                                    4.05 um
Height                                          211.41 um
==============================================  ================

Engine origins lie on a 0.192 um grid, so the M5 and M7 tracks of the
engines line up with those of the top. The channels between engines are
plain, 9.60 um wide and hold no cells, since M7 runs north-south in this
kit and no west-east bus can cross an engine. The rows above the corridor
are trimmed to the west block.

8.3 Corridor
------------

A corridor 28.08 um tall (104 rows) runs along the south edge under the
whole engine row and carries every west-east signal of the top. Under
each engine it holds that engine's 296 tap registers, in a band 10.8 um
tall right below the engine's pin field: 274 for the tile bus, 20 for the
results and status, one for ``vox_hold`` and one for the engine reset.
The band also holds the scan stages of its column, 8 for each engine from
this one to the last. Every copy therefore sees the same short path and
the same port budget. The top row of the corridor is cut back to the west
block, because its upper rail would lie on the engines' south edge and
short to their M2 obstruction.

The station's 336 registers and 4 clock gates are fenced into a region
80 um wide at the south of the corridor, centred on the channel in front
of engine ``STATION_FIRST``. Its hops to the west block and to the last
engine's taps are each about half the strip.

The wires at the west end of the corridor, where all result returns run
together, are counted in the following table.

=====================================================  ======
Signals                                                Wires
=====================================================  ======
Tile data                                              256
Tile kind, engine and index                            17
Tile selects, one for each engine                      8
Results and status, 20 for each of 8 engines           160
Engine scan chains, 8 for each of 8 engines            64
``vox_hold``, engine reset, ``scan_en``                3
Clock trunk, double width and spacing                  3
Total                                                  511
=====================================================  ======

The tracks come from the pitches of the ASAP7 technology LEF. A quarter
of each layer is set aside for supply vias, pin access and the taps' own
wiring. The tile data and clock run on M6, whose resistance is about 60%
of that of M4, and the rest on M4. The count is given in the following
table.

=====  ======  ===============  ======  =====  ===  =====
Layer  Pitch   Tracks in 28 um  Usable  Wires  Use  Spare
=====  ======  ===============  ======  =====  ===  =====
M4     48 nm   583              437     252    58%  185
M6     64 nm   437              328     259    79%  69
Both                            765     511    67%  254
=====  ======  ===============  ======  =====  ===  =====

At 70% of the usable tracks, the wires need 26.7 um, so the corridor of
28.08 um holds them with a few tracks to spare.

8.4 Latencies
-------------

The latencies on the two long paths are counted in the following table.
The limit is 5 cycles on each, counted for a beat that finds the write
path free. A beat that waits behind other beats or behind a low
``m_axi_wready`` takes one more cycle for each.

=====================  =============================================  ======  =====
Path                   Registers                                      Cycles  Limit
=====================  =============================================  ======  =====
Tile write, engines    R data, loader output, tap, engine input,      4       5
0 to 2                 then the SRAM write
Tile write, engines    R data, loader output, station, tap, engine    5       5
3 to 5                 input, then the SRAM write
Result, engines 0      Engine output, tap, collector input,           4       5
to 2                   packing, then the W data register
Result, engines 3      Engine output, tap, station, collector         5       5
to 5                   input, packing, then the W data register
=====================  =============================================  ======  =====

The loader's output register drives the taps of the near engines and the
station in one cycle, and the station drives the taps of the far engines.
The single hop of about 900 um to engine 5 missed setup by 132.3 ps on
extracted parasitics (run top_route_3), and the result returns of the far
engines were the next group of misses at global route (run top_route_2),
so the spare cycle of each path was taken by the station. The tap and
station registers assert that each select and each voxel arrives exactly
one cycle after it was registered before them. A latency monitor bound
into the loader in simulation checks each path of the table end to end
for every engine, exactly, together with the ``vox_hold`` round trip of
8 cycles to a near engine and 9 to a far one (``make check-latency``).

8.5 Engine port budget
----------------------

Every engine input comes from a tap register right below the engine, and
every output goes to one. The 937.5 ps cycle is split between the top and
the engine as in the following table, counted from the mean clock arrival
at the registers. The engine is hardened once against this budget, and
the top meets it for every copy.

=========  ===================================  ============================
Direction  Top's share                          Engine's share
=========  ===================================  ============================
Inputs     300 ps at most, 0 ps at least. Tap   637.5 ps less 28 ps of
           clock to output, wire to the pin     uncertainty, from the pin to
           and the offset between the top's     the input register
           and the engine's clock
Outputs    300 ps at most, 0 ps at least. Wire  637.5 ps less 28 ps of
           from the pin, tap setup and the      uncertainty, from the output
           offset between the clocks            register to the pin
=========  ===================================  ============================

In ``shift`` the scan ports of the engine take 2.5 ns at most and 0 ps
at least on the top's side, on the 10 ns shift clock, since every scan
hop of the top is a register of the engine's own column (section 7).

Both ends are registers close to the pins, so each share holds a wide
margin. The top's share covers the offset between the clock at the tap
registers and at the engine's registers, which the top's tree balances
through the engine's insertion delay. The engine meets hold with no
outside delay.

8.6 RTL freeze
--------------

The RTL of both levels was frozen at the sources of commit 5599ea2. Later
RTL changes need a reason from a report, a review finding or a failing
test. The engine's RTL has not changed since. The top's RTL changed
twice. For the sign-off run top_signoff_1 and the flat timing report of
both levels, the engine scan ports ran unregistered along the whole strip
(setup -289.3 ps at ``scan_out[21]``, and the engine port budget of
section 8.5 broken in both modes), and the single hop of the tile bus to
the far engines missed setup. The scan stages of section 7 and the station
of section 3.2 were then added, after a review of the change (Baroque-BP
Design Review, section 3). The register file changed for testbench run
``status_poll``, in which a read of ``STATUS`` returned ``DONE`` with
``RUNNING``, and now takes its status bits and refusals from one sample of
the main domain (section 6.1).

At freeze the engine synthesizes to 49,384 cells, and at 53% utilization
the outline follows as derived in section 8.1. The outlines at freeze are
given in the following table.

===========  =====================  =====================  ===============
Level        Die                    Core                   Utilization
===========  =====================  =====================  ===============
bp_engine    142.45 x 179.28 um     138.13 x 174.96 um     53.0%
bp_top       997.8 x 211.41 um      995.64 x 209.25 um     see 8.2 and 8.3
===========  =====================  =====================  ===============

The engine's core width is the area of its synthesized cells with scan
twins and its SRAMs, 12,807 um2, divided by 0.53 and by the core height of
174.96 um. Its die adds the 2.16 um margin on each side. The strip's length
is the west block, six engines and five channels and the east margin, and
its height is the corridor, the engine and the north margin.

9. Power
========

Engines route on M1 to M6 and have their supply pins on M6. Their grid
has M5 straps over every SRAM, whose supply pins are M4 stripes, and M6
straps that form the pins. Each rail's M5 straps stand 3.6 um apart over
the logic and 2.7 um over the SRAMs, so that no cell is more than 1.8 um of
rail from a strap. At 5.4 um a clock buffer between two straps dropped
0.752% (run engine_route_2). The top routes signals on M1 to M7 and carries
power on M7 to M9. M7 straps run north-south over the engines and reach
their M6 pins, and M8 and M9 carry only power.

The static IR drop limit of 3% for each rail is shared between the levels,
since their drops add. The engine has 0.75% and the top grid 2.25%. Each
SRAM is taken at 3 mW, 27 mW for an engine and 216 mW for the block. Each
bump is modelled as source points along the M9 straps under its pad, with
each rail's bumps at most 50 um apart.

10. Sign-off configuration
==========================

The levels are ``bp_engine`` and ``bp_top``, each configured in its own
sign-off file that includes its locked limits. The modes are ``func`` and
``shift``, and the clocks are named ``clk`` and ``clk_cfg`` in every
constraint file. The throughput is the voxels written for each engine
while every tile is resident, counted from beat to beat of each engine
over at least 1,000 cycles and scaled to 1,000 cycles. At least 995 are
required. The workload run of the top testbench prints its measure as
``FIGURE voxels_per_engine_kcycle N`` (section 12.1). The engine's port
budget, the crossings, utilization, channel widths, the SLVT share, the
latencies and flat timing are checked by the project's own configuration
and scripts.

11. Estimates
=============

The numbers in the following table still rest on estimates. Every other
size in this specification comes from the runs named beside it.

==============================================  ==============================
Number                                          Source of the estimate
==============================================  ==============================
3 mW for each SRAM                              Specification; the SRAM has
                                                no power model
SRAM timing                                     Typical-only view, derated by
                                                10% at every corner
Top outline and timing                          Placement only (run
                                                top_place_6c); not routed
==============================================  ==============================

12. Verification
================

12.1 Testbench
--------------

The top testbench (``bp_top_tb``) drives ``bp_top`` through an AXI4
memory model, an AXI4-Lite master and a scoreboard. The scoreboard
predicts every write from the command list in memory, the tile sets that
it has seen loaded and the configuration, and checks each write as it
arrives. At ``DONE`` every predicted write must have arrived, every
response must have returned and ``STATUS`` must hold exactly the expected
sticky bits. A job that a reset abandons must leave each memory beat
either as it was or as predicted.

Every run starts with both resets held together for their minimum length
from the simulator's start state, and the ``HWCFG`` read that follows
must be taken at the third ``clk_cfg`` edge after the ports rise. In
every run, monitors check the following rules.

- No AR request is made without an accepted ``START``.
- ``m_axi_rready`` and ``m_axi_bready`` are 1 whenever the main domain is
  out of reset, and the constant AXI4 fields do not change.
- Every AXI4 valid and ready output and every AXI4-Lite ready output is
  low while its domain is in reset, from the third rising edge of the
  domain's clock after its port falls to the third after it rises. The
  AXI4-Lite valid outputs are low from the fourth edge after
  ``rst_cfg_n`` falls (section 6.3).
- ``m_axi_rready`` and ``m_axi_bready`` are 1 at the third ``clk`` edge
  after ``rst_n`` rises.
- AXI4 requests and write data are held until their handshake.

The runs of the testbench and the tests that each one calls are given in
the following table. The workload run prints ``FIGURE
voxels_per_engine_kcycle`` (section 10).

====================  =====================  ==================================================
Run                   Tests                  Content
====================  =====================  ==================================================
``workload``          ``test_workload``      Rows of 128 voxels on every engine with resident
                                             tiles, and the voxels of all engines written in
                                             a fixed window of 1,000 cycles with the W channel
                                             never stalled, divided by ``NUM_ENGINES``. This
                                             is not the beat-to-beat count of section 10
``stress``, seed 3    ``test_stress``        Random stalls on every channel with late
                                             responses, W held low for 1,500 cycles, short W
                                             stalls that freeze and release the engines, and
                                             new tiles behind rows of the same engine
``inphase``           ``test_inphase``       Engines started 17 cycles apart on rows of 17
                                             voxels, so that several complete a beat in one
                                             cycle
``errors``, seed 4    ``test_errors``        Register map, strobes and held responses,
                                             error responses, malformed commands, refused
                                             writes during a job and interrupt enables
``cases``             ``test_cases``         The six directed cases of the reference model,
                                             whose expected writes must agree with the
                                             scoreboard's
``tiles``, seed 5     ``test_tiles``,        Two tile sets in one job, headers that pass a
                      ``test_queue``         tile stream, a parked header and a second tile
                                             command at the head of the command queue, and
                                             zeros and then ones shifted through every
                                             engine chain, which must give opposite levels
``reset_main``,       ``test_reset_main``    ``rst_n`` alone in mid-traffic and while tiles
seed 6                                       stream, and at the edge of a tile beat to a far
                                             engine
``reset_cfg``,        ``test_reset_cfg``     ``rst_cfg_n`` alone with transfers outstanding,
seed 7                                       accesses during the abort, and a second register
                                             reset in each cycle around its end
``reset_both``,       ``test_reset_start``,  From a random start state, both resets at
seed 8                ``test_reset_both``    their minimum length with their releases up
                                             to 7 cycles apart, each alone at its
                                             minimum length from a random cycle of random
                                             traffic, ``START`` in each register cycle after
                                             ``rst_n``, and resets of each kind under random
                                             back-pressure
``reset_sweep``,      ``test_reset_sweep``   Each kind of reset in every cycle of the start
seed 9                                       transfer, of the end of a job and of the
                                             crossings of ``CMD_ERR``, ``DONE``, ``RD_ERR``
                                             and ``WR_ERR``, and ``rst_n`` alone in every
                                             cycle of back-to-back configuration writes
``status_poll``,      ``test_status_poll``   32 jobs of one row header on resident tiles,
seed 10                                      each polled by back-to-back reads of
                                             ``STATUS`` until ``DONE``, where no read may
                                             show ``DONE`` with ``RUNNING``
====================  =====================  ==================================================

12.2 Reset coverage
-------------------

The reset cases that the requirements list are mapped to the tests that
run them in the following table. A reset of minimum length holds
``rst_n`` low for 16 ``clk`` cycles and ``rst_cfg_n`` for 8 ``clk_cfg``
cycles (section 6.3). After every reset the test waits until the main
domain is idle, checks what the abandoned job wrote, and runs a new job
that must complete exactly as predicted.

==========================================  ============================  ==================================================
Case                                        Test                          Check
==========================================  ============================  ==================================================
``rst_n`` alone in mid-traffic              ``test_reset_main``,          Rows under back-pressure, a tile stream, and
                                            ``test_reset_both``,          random cycles of random traffic. Tiles that
                                            ``test_reset_start``          were not touched stay resident.
``rst_cfg_n`` alone in mid-traffic          ``test_reset_cfg``,           Slow reads and writes outstanding. The abort
                                            ``test_reset_both``,          completes every transfer, and ``START`` and
                                            ``test_reset_start``          configuration writes get SLVERR while any is
                                                                          outstanding.
Both together in mid-traffic                ``test_reset_both``,          Released together and up to 7 cycles apart in
                                            ``test_reset_start``          either order. ``START`` right after is refused.
Access in the first register cycle after    ``test_reset_main``,          ``START`` in each of the 10 register cycles after
``rst_n``                                   ``test_reset_start``          the release. Once one is taken every later one
                                                                          must be, and a refused ``START`` issues no read.
Access in the first register cycle after    ``test_reset_cfg``,           A configuration write and ``START`` get SLVERR.
``rst_cfg_n``                               ``test_reset_start``          An ``ID`` read is taken at the third ``clk_cfg``
                                                                          edge after the release, and an ``IRQ_EN`` write
                                                                          is kept.
Access in the first register cycle after    Every run, at power-on;       The ``HWCFG`` read is taken at the third
both                                        ``test_reset_start``          ``clk_cfg`` edge. ``START`` is refused and issues
                                                                          no read.
First ``clk`` cycle after ``rst_n``         Every run (port monitors)     ``m_axi_rready`` and ``m_axi_bready`` are 1 at the
                                                                          third ``clk`` edge after the release.
``rst_n`` alone at its minimum length       ``test_reset_main``,          From random cycles of random traffic and either
                                            ``test_reset_start``,         phase of ``clk_cfg``
                                            ``test_reset_sweep``
``rst_cfg_n`` alone at its minimum length   ``test_reset_cfg``,           As above, and a second register reset in each
                                            ``test_reset_start``,         cycle around the end of the abort
                                            ``test_reset_sweep``
Both together at their minimum length       Every run, at power-on;       From the simulator's start state, and from
                                            ``test_reset_start``,         random cycles of random traffic
                                            ``test_reset_sweep``
From a random start state                   ``reset_both`` run,           Every register and memory bit starts at random
                                            ``test_reset_start``          (Verilator's random reset, seed 8). Other start
                                                                          states are cycles of random traffic.
In each cycle of the start transfer         ``test_reset_sweep``          Each kind in each of 8 ``clk`` cycles from the W
(``START`` toggle, echo and ``MAIN_BUSY``)                                handshake of ``START``. ``STATUS`` is then 0, and
                                                                          no read follows.
In each cycle of the end of a job           ``test_reset_sweep``          Each kind in each of 12 ``clk`` cycles from the
(``DONE`` level and ``irq``)                                              last write response. ``DONE`` stays only after
                                                                          ``rst_n`` alone, and the sweep must see it both
                                                                          lost and kept.
In each cycle of the crossing of            ``test_reset_sweep``          Each kind in each of 14 ``clk`` cycles from the
``CMD_ERR`` and ``DONE``                                                  read of a malformed command. After ``rst_n`` alone
                                                                          ``STATUS`` is 0, ``CMD_ERR`` or both, and the sweep
                                                                          must see all three.
In each cycle of the crossing of            ``test_reset_sweep``          Each kind in each of 3 ``clk`` cycles from the R
``RD_ERR``                                                                handshake of an error response to the command
                                                                          read, at read latencies of 1 and 2 cycles.
                                                                          ``STATUS`` is then 0, or ``RD_ERR`` after
                                                                          ``rst_n`` alone (see below).
In each cycle of the crossing of            ``test_reset_sweep``          Each kind in each of 4 ``clk`` cycles from the
``WR_ERR``                                                                memory's acceptance of a write, whose error
                                                                          response is driven 1 or 2 cycles later.
                                                                          ``STATUS`` is then 0, or ``WR_ERR`` after
                                                                          ``rst_n`` alone (see below).
In each cycle of the entry of ``rst_n``     ``test_reset_sweep``          ``rst_n`` alone in each of 6 ``clk`` cycles of
(``MAIN_BUSY`` and refused writes)                                        ``ROW_LEN`` writes 3 register cycles apart, each
                                                                          with a ``STATUS`` read taken as it is performed.
                                                                          The write gets SLVERR exactly when that read
                                                                          shows ``RUNNING`` or ``MAIN_BUSY``, which reads
                                                                          1 from the fourth ``clk`` edge after the fall.
                                                                          ``ROW_LEN`` keeps the last accepted value.
``rst_n`` at the edge of a tile beat        ``test_reset_main``           A beat whose R handshake is at the first ``clk``
                                                                          edge after ``rst_n`` falls is not written to a far
                                                                          engine.
==========================================  ============================  ==================================================

In the sweeps of ``RD_ERR`` and ``WR_ERR``, ``rst_n`` alone may lose or
keep the bit, but the bit is kept only when the error response was taken
at the port, and once kept at one offset of a series it must be kept at
every later one. Each sweep must see the bit both lost and kept. An
error response taken after ``rst_n`` falls may be lost. One taken before
``rst_n`` falls is always recorded. After ``rst_n`` alone the following
job runs on the configuration that the register file kept, without new
writes.

The other RTL runs start from the simulator's zero state. The sign-off's
gate-level simulation repeats every run from random and all-ones starts.
