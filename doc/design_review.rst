.. ===========================================================================
.. design_review.rst    Findings of the plan review and their cover
.. ===========================================================================

=========================================
Baroque-BP Design Review
=========================================

1. Findings
===========

The plan was reviewed before design work, independently of its design and
from the requirements and the plan alone. Every finding is listed
in the following table with its failing case, its severity, the fix now
in the specification and the run that covers it. Runs named ``+test=...``
are runs of the top testbench. Runs named in ``runs/`` are flow and
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset of one domain alone creates or loses a start toggle, so a
       job starts unrequested or is not aborted.
     - Serious
     - Each domain samples the other's reset and the receiving register
       follows the toggle. A ``clk_cfg`` reset aborts the main job.
       ``START`` during a main reset gets SLVERR.
     - ``+test=reset_sweep +seed=9``, ``+test=reset_main +seed=6``,
       ``+test=reset_cfg +seed=7``
   * - 2
     - A frozen output register repeats its voxel, so later voxels land
       late and credits return twice.
     - Serious
     - Output registers are never frozen and present valid, last and the
       header pulse as 0 in frozen cycles.
     - ``+test=stress +seed=3`` (short W stalls)
   * - 3
     - Freezing one cycle after the read stop loses the read in the SRAM.
     - Serious
     - Stages after the SRAM freeze and release two cycles after the issue
       stage. A tile-write cycle counts as an advance.
     - ``+test=stress +seed=3`` (short W stalls, new tiles under stalls)
   * - 4
     - A tile set is replaced under rows still reading it.
     - Serious
     - Row count for each engine, tile beats only at zero.
     - ``+test=tiles +seed=5``, ``+test=stress +seed=3``
   * - 5
     - A 576-beat tile load of one engine starves another of headers.
     - Serious
     - Payload bursts of at most 16 beats. Headers for other engines pass
       a waiting or streaming tile command.
     - ``+test=tiles +seed=5`` (engine 2 during engine 5's load)
   * - 6
     - The row address does not fit the header and never reaches the
       collector. A row at byte 200 misplaces voxel 0.
     - Serious
     - Rows on 32-byte boundaries, address bits 39 to 5 in the header, a
       row address queue in the collector, strobes on a partial last beat.
     - ``+test=stress +seed=3`` (rows of 17), ``+test=workload``
   * - 7
     - Unbalanced ``clk`` and ``clk_cfg`` trees need thousands of hold
       buffers on the static bits.
     - Serious
     - The ``clk_cfg`` tree is built to the ``clk`` insertion delay at the
       west block, within 30 ps at slow and fast corners.
     - Clock tree, ECO, trim and tune stages of the top flow
       (``reports/7_finish.balance`` of run top_route_10 after its tune
       stage: -3.2 ps slow, +24.1 ps fast), sign-off setup and hold of
       ``bp_top`` across the ``clk_cfg`` offset range (run
       top_signoff_13: met)
   * - 8
     - The engine's tile write cycle cannot divide a flat word index by 9
       within 937.5 ps.
     - Serious
     - The loader sends address and view on ``tile_index``. The far
       engines' tile bus and results pass the mid-strip station (section
       3), so their paths take 5 cycles and the near engines' 4.
     - Sign-off setup timing of ``bp_engine`` (run engine_signoff_1,
       +42.5 ps), and the latency assertions of the RTL in every run
   * - 9
     - The IR drop split leaves the top grid less than its drop.
     - Serious
     - 0.75% in the engine and 2.25% in the top, with source points along
       the M9 straps under each pad.
     - Sign-off ir check of ``bp_engine`` (run engine_signoff_2, 0.7519%
       against 0.75%, open); that of ``bp_top`` (run top_route_1)
   * - 10
     - The SRAM pins lie on a long edge, so rotated columns do not fit the
       engine.
     - Serious
     - Columns in R0 or MY with their pins facing vertical channels, two
       columns sharing one channel.
     - Engine floorplan stage (``2_floorplan``), and the CI floorplan
       check ``checks/floorplan_check.tcl`` (macro orientation)
   * - 11
     - A synchronous reset gets no clock in frozen stages, so stale voxels
       leave after it.
     - Minor
     - Every clock gate is enabled during its domain's reset, and the
       minimum ``rst_n`` covers the last voxel's return.
     - ``+test=reset_main +seed=6``, ``+test=reset_both +seed=8``
   * - 12
     - Two events on consecutive ``clk`` cycles toggle a bit there and back
       between two ``clk_cfg`` edges.
     - Minor
     - Events are held as levels in the main domain.
     - ``+test=errors +seed=4``
   * - 13
     - A weight written one cycle after ``START`` may or may not reach the
       weights beat.
     - Minor
     - The start write marks the job as running. Configuration writes
       during a job get SLVERR.
     - ``+test=errors +seed=4``, ``+test=tiles +seed=5``
   * - 14
     - Engines that fill a beat in the same cycle wait for one W data
       register.
     - Minor
     - A beat register for each engine. The latency is counted for a free
       path, plus one cycle for each beat ahead.
     - ``+test=inphase``
   * - 15
     - A weight of 40,000 read as signed becomes -25,536.
     - Minor
     - Weights are unsigned 16-bit, with 32-bit products, a 36-bit sum and
       a 20-bit weight sum.
     - ``+test=cases`` (limits)
   * - 16
     - With equal samples the dropped view decides the voxel (33 or 14).
     - Minor
     - Equal values are ordered by view number.
     - ``+test=cases`` (trim1_ties)
   * - 17
     - An engine sized at 53% at synthesis grows to 56 to 59% when placed.
     - Minor
     - Engines of 142.45 by 179.28 um at 53% (Baroque-BP Specification,
       section 8.6), a strip of 997.8 by 211.4 um and a top of about 41,500
       cells at synthesis.
     - Utilization of the engine floorplan (53.0%) and placement (53.5%)
       in the CI floorplan check; 56.7% routed (run engine_route_1)
   * - 18
     - Three compare levels (1.26 ns) or two dependent division steps
       (1,030 ps) exceed a stage.
     - Minor
     - At most two compare levels a stage, and divider stages of two bits
       from three parallel subtractions.
     - Sign-off setup timing of ``bp_engine`` (run engine_signoff_1)
   * - 19
     - A registered FIFO stage adds a cycle to the result path.
     - Minor
     - The W data register is loaded directly when nothing waits.
     - Collector latency assertion, in every run

2. Later cases
==============

Three cases were found after the plan was fixed. They are listed in the
following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - A row ending in a partial beat overflows the packing register
       before ``vox_hold`` acts (rows of 17 with ``m_axi_wready`` low, or
       three engines completing beats in one cycle).
     - Serious
     - A voxel FIFO of 16 entries for each engine ahead of the packing
       register, with ``vox_hold`` from its occupancy (threshold 7).
     - ``+test=stress +seed=3`` (rows of 17, W held low), ``+test=inphase``
   * - B
     - A ``START`` written after a ``clk_cfg`` reset reaches a main domain
       that is still aborting.
     - Serious
     - ``MAIN_BUSY`` is 1 until the abort is complete, and ``START`` and
       configuration writes get SLVERR while it is 1.
     - ``+test=reset_cfg +seed=7``
   * - C
     - The job-end rule holds while the loader is between tiles, so the
       job ends early.
     - Serious
     - The job also needs ``CMD_COUNT`` commands executed and nothing
       pending.
     - ``+test=tiles +seed=5`` (``DONE`` checked while rows are due)

3. Review of the scan stages and the station
=============================================

The scan stages of the engine chains and the mid-strip station
(specification, sections 3.2, 7 and 8.4) changed the architecture after
RTL freeze, so the change was reviewed in the same way, from the
requirements, the specification and the changed RTL. The cases were
worked through with a directed testbench of its own and a scan
simulation of the top RTL with a stand-in engine. The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D
     - The scan trace of the top stops at the D pin of the first plain
       stage flop, so the flush check and the floorplan check's
       ``full_scan`` and ``chains`` items fail on all 24 engine chains,
       and the expected chain lengths miss ``2(e + 1)`` bits.
     - Serious
     - The trace passes a stage flop as one chain bit and one inversion,
       the expected length of each engine chain includes its stages, and
       the stages are counted apart from the flops that need a scan twin.
     - ``make check-scan-shift-top`` and ``check-floorplan-top`` on run
       top_route_4, with a bad input that removes one stage
   * - E
     - A far engine's header credit loop is 10 cycles, and headers leave
       the command queue in list order, so with headers of engines 0 and
       5 alternating, engine 0 also runs on a 10-cycle row period. Rows of
       8 and 9 voxels lose rate, and the text of sections 3.3 and 4.3 was
       wrong for every engine in a mixed list.
     - Moderate
     - Sections 3.3 and 4.3 give the far engine's credit timing and the
       bound of 10 voxels for every engine in a mixed list. The
       sustained workload, with long rows, is unaffected (1,000 voxels
       per engine per 1,000 cycles).
     - ``+test=workload``. A bench run of the rate at rows of 8 and 9 is
       not yet in the bench.
   * - F
     - ``vox_hold`` still reaches every tap in one hop, and its path to
       engine 5's tap missed setup by 28.6 ps in run top_signoff_1,
       before timing repair. A freeze that reaches engine 5 a cycle late
       makes the round trip 10 voxels, and the FIFO of 16 with threshold
       7 would overflow by one.
     - Moderate
     - The hop is kept and repaired in the flow. If it still misses after
       repair, ``vox_hold`` goes through the station for the far engines
       and the threshold becomes 6.
     - Timing of the repaired top. In run top_route_4, after repair on
       global routes, ``vox_hold`` reaches engine 5's tap with +38.2 ps
       of setup at the slow corner (+148.1 ps at engine 3), on placement
       estimates of the wires. The hop is kept, and its figure on
       extracted parasitics waits for the run's ECO stage.
   * - G
     - The station's own assertions compare each register with a copy
       of itself, so no fault of the station can trip them.
     - Minor
     - End-to-end checks from the loader's output register to each
       engine's tile pins and SRAM writes, from each engine's outputs to
       the collector's input register, and of the ``vox_hold`` round trip,
       exact for near and far engines. The monitor is bound into the
       loader, which the sign-off bench may not reach, so it runs in a
       check of its own.
     - ``make check-latency``: the ten bench runs with the monitor
       (``tb/bp_latency_monitor.sv``), and five copies of the RTL with a
       station or tap stage removed or added, each of which the monitor
       must catch
   * - H
     - The specification, the interface and this review still described
       the design before the change.
     - Moderate
     - Sections 3.2, 3.3, 4.2, 4.3, 5.1, 6.3, 7, 8.3, 8.4 and 8.6 of the
       specification, section 3 of the interface and this table.
     - Reading of the documents against the RTL

The cases that showed no fault were the order and depth of every chain's
stages, a capture cycle, shift at 100 MHz, a header that meets a full
waiting slot, the tile interlock and the order of one engine's beats, the
row counts, the hold round trip (a FIFO peak of 16 at engines 3 and 5 and
15 at engines 0 and 2 with threshold 7, and an overflow with threshold 8),
job end with a voxel in the station, main and ``clk_cfg`` resets with a
beat or a voxel in the station at every phase tried, the tail of
``MAIN_BUSY``, and the latencies of 4 and 5 cycles.
