.. ===========================================================================
.. sizing.rst    First synthesis and the engine count
.. ===========================================================================

=========================================
Sizing at First Synthesis
=========================================

1. Counts
=========

The first synthesis of both levels (Yosys, LVT first with SLVT open to ABC,
slow-corner Liberty) gave the counts in the following table. The engine was
synthesized from commit 340549d. The top was synthesized with eight engines
first and with six after the choice below.

=======================  ==========  =======  =========================
Level                    Cells       Flops    Note
=======================  ==========  =======  =========================
``bp_engine``            49,233      4,763    plan: 26,000
``bp_top``, 8 engines    52,404      15,041   plan: 17,000
``bp_top``, 6 engines    42,445      12,225   before the RTL revision
``bp_top``, 6 engines    40,087      12,607   after the RTL revision
=======================  ==========  =======  =========================

The engine's eighteen multiplier trees take about 31,000 of its cells
(nine fraction products and nine weight products), and its pipeline
registers 4,763. The engine placed at 48,392 cells and routed at 57,617,
of which 7,791 are hold buffers added at the clock tree.

2. Choice of NUM_ENGINES
========================

``NUM_ENGINES`` is set within 6 to 8 to come nearest 222,000 placed
cells. With engines of about 48,400 placed cells and the top's own logic,
the totals are given in the following table.

===========  ===================  ===================  ==============
Engines      Engine cells         Top cells (synth.)   Total
===========  ===================  ===================  ==============
6            290,400              40,100               about 330,000
7            338,800              about 46,000         about 385,000
8            387,200              52,400               about 440,000
===========  ===================  ===================  ==============

Six engines come nearest, so ``NUM_ENGINES`` is 6 (54 SRAMs). The strip
is then 996.6 by 211.4 um, close to the planned aspect of five to one,
where eight engines of the synthesized width would make it 1,300 um long.
Every design is still above the planned total, because the engine is
about 1.9 times its estimate. A smaller multiplier (radix-4 Booth partial
products in the weight trees) was estimated to save about a third of those
trees and was not built in this pass.
