.. ===========================================================================
.. runs.rst    Table of implementation runs
.. ===========================================================================

=========================================
Baroque-BP Runs
=========================================

1. Table of runs
================

Every run that decided something is listed in the following table. Slacks
are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup
uncertainty, and hold is at the fast corner, both from the flow's own
reports unless the run is a sign-off run. Figures that rest on the
typical-only SRAM view are estimates. The commit is the one whose RTL,
constraints and scripts the run used; "tree" marks a working tree that
was committed later with changes named in the record.

=====================  =========  ===========  ==========  =========  =======  ========  =====  ======  ======================
Run                    Level      Stage        WNS (ps)    TNS (ps)   Hold     Overflow  DRC    Util.   Commit
=====================  =========  ===========  ==========  =========  =======  ========  =====  ======  ======================
engine_place_1         bp_engine  4_place      0 (+73.5)   0          n/a      0         n/a    53.5%   ca33af9
top_place_8            bp_top     4_place      -545.7      -118,344   n/a      n/a       n/a    n/a     tree before ae52a2f
top_place_6a           bp_top     4_place      -423.4      -20,630    n/a      n/a       n/a    n/a     tree before ae52a2f
engine_route_1         bp_engine  7_finish     0 (+43.2)   0          +7.9     0         0      56.7%   51720d3
engine_signoff_1       bp_engine  sign-off     0 (+42.5)   0          +7.9     0         0      56.7%   51720d3
top_place_6b           bp_top     4_place      -97.2       -3,894     n/a      n/a       n/a    n/a     51720d3
top_place_6c           bp_top     4_place      -37.6       -95.4      n/a      n/a       n/a    n/a     dc532d8
engine_route_2         bp_engine  6_eco        0 (+26.0)   0          +2.6     0         0      56.7%   d38b1d9
engine_signoff_2       bp_engine  sign-off     0 (+15.9)   0          +2.6     0         0      56.7%   1cc2901
top_route_1 place      bp_top     4_place      -262.9      -1,978.7   n/a      n/a       n/a    n/a     b6e6218
top_route_1 tree       bp_top     5_cts        -449.2      -866,980   -468.8   n/a       n/a    n/a     f3d7d23
engine_route_3         bp_engine  7_finish     0 (+29.8)   0          +8.7     0         0      56.7%   a00f01b
engine_signoff_3       bp_engine  sign-off     0 (+20.9)   0          +12.2    0         0      56.7%   a00f01b
top_route_2 tree A     bp_top     5_cts        0 (+10.8)   0          -124.0   n/a       n/a    n/a     67e3e6b
top_route_2 tree A GR  bp_top     6_route      -349.8      -5,995     -248.1   1         n/a    n/a     a00f01b
top_route_2 tree B     bp_top     5_cts        0 (+10.9)   0          -76.5    n/a       n/a    n/a     de3470d
top_route_2 tree B GR  bp_top     6_route      -285.6      -32,015    -118.2   1         n/a    n/a     de3470d
top_route_2 A route    bp_top     6_route      n/a         n/a        n/a      1         28     n/a     a00f01b
top_route_3 GR         bp_top     6_route      -233.3      -11,956    -46.8    1         n/a    n/a     bda019d
top_route_3 finish     bp_top     7_finish     -276.8      -7,330     -47.5    1         19     n/a     bda019d
top_signoff_1          bp_top     sign-off     -289.3      n/a        -47.9    n/a       18     n/a     343e33b
engine_route_4         bp_engine  7_finish     0 (+20.8)   0          +4.7     0         0      56.7%   7b76b26
engine_signoff_4       bp_engine  sign-off     0 (+13.6)   0          +4.7     0         0      56.7%   0c78e49
top_route_4 place      bp_top     4_place      0 (+0.1)    0          n/a      n/a       n/a    n/a     0c78e49
top_route_4 tree       bp_top     5_cts        0 (+13.6)   0          -88.2    n/a       n/a    n/a     0c78e49
top_route_4 GR         bp_top     6_route      -8.3        -51.1      -47.2    0         n/a    n/a     ad5cd22
top_route_5 DR         bp_top     6_route      0 (+10.3)   0          -48.1    0         25     n/a     1d86387
top_route_5 ECO        bp_top     6_eco        -30.0       -67.2      -56.2    n/a       n/a    n/a     53c2fc2
engine_signoff_5       bp_engine  sign-off     0 (+13.6)   0          +4.7     0         0      56.7%   1e28655
engine_signoff_6       bp_engine  sign-off     0 (+13.6)   0          +4.7     0         0      56.7%   f02ad7b
top_route_6 finish     bp_top     7_finish     -5.5        -5.5       -34.3    n/a       1,515  n/a     a144c5f
top_signoff_2 (part)   bp_top     sign-off     -5.5        n/a        -34.3    n/a       1      n/a     a144c5f
engine_route_5         bp_engine  7_finish     0 (+20.8)   0          +4.7     0         0      56.7%   7d0a65e
top_route_7 GR         bp_top     6_route      -10.9       -81.4      -47.4    0         n/a    n/a     2195403
top_route_7 mended     bp_top     6_route      -4.0        -4.0       -4.7     0         n/a    n/a     2195403
top_route_7 DR         bp_top     6_route      -4.0        -4.0       -4.7     0         224    n/a     2195403
top_route_7 ECO        bp_top     6_eco        -96.9       -375.2     -4.7     n/a       n/a    n/a     2195403
engine_release_1       bp_engine  sign-off     0 (+13.6)   0          +4.7     0         0      56.7%   0a1a74f
top_route_7 ECO 2      bp_top     7_finish     -76.1       -113.5     -26.2    n/a       3,048  n/a     tree before 7c56778
top_route_7 ECO 3      bp_top     7_finish     -62.0       -74.2      -26.3    n/a       23     n/a     7c56778
top_signoff_3          bp_top     sign-off     -58.0       -66.3      -26.3    n/a       20     n/a     7c56778
top_route_7 trim       bp_top     7_finish     -62.0       -74.2      +0.1     n/a       23     n/a     7c56778
top_signoff_4          bp_top     sign-off     -58.0       -66.3      +0.1     n/a       0      n/a     7c56778
top_signoff_5          bp_top     sign-off     -58.0       -66.3      +0.1     n/a       0      n/a     bf53995
top_route_8 grid       bp_top     7_finish     -62.0       -74.2      +0.1     n/a       23     n/a     tree before 9c2cee7
top_route_8 ECO a      bp_top     7_finish     +16.2       0          -1.2     n/a       43     n/a     tree before 9c2cee7
top_route_8a (part)    bp_top     sign-off     +3.8        0          -1.2     n/a       19     n/a     tree before 9c2cee7
top_route_8 ECO b      bp_top     7_finish     -8.3        -11.1      +0.2     n/a       24     n/a     tree before 4416603
top_signoff_6          bp_top     sign-off     -8.3        -11.1      +0.2     n/a       0      n/a     tree before 4416603
top_route_8 finish     bp_top     7_finish     +9.3        0          +0.2     n/a       24     n/a     4416603
top_signoff_7          bp_top     sign-off     +9.3        0          +0.2     n/a       0      n/a     4416603
top_route_9 ECO a      bp_top     7_finish     +10.6       0          0.0      n/a       19     n/a     cbc046b
top_partial_9 (part)   bp_top     sign-off     n/a         n/a        n/a      n/a       n/a    n/a     cbc046b
top_route_9 ECO b      bp_top     7_finish     +6.8        0          0.0      n/a       23     n/a     2f8e6d1
top_signoff_8          bp_top     sign-off     +6.8        0          +0.08    n/a       0      n/a     2f8e6d1
top_route_9 ECO d      bp_top     7_finish     +5.6        0          0.0      n/a       25     n/a     1209121
top_partial_9d (part)  bp_top     sign-off     n/a         n/a        n/a      n/a       n/a    n/a     1209121
top_route_9 trim d     bp_top     7_finish     +5.6        0          0.0      n/a       25     n/a     dd639db
top_signoff_9          bp_top     sign-off     +5.6        0          +0.04    n/a       0      n/a     dd639db
top_release_1          bp_top     release      +5.6        0          +0.04    n/a       0      n/a     dd639db
make_signoff_1         both       sign-off     +5.6        0          +0.04    n/a       0      n/a     764c110
top_clock_study_1      bp_top     study        n/a         n/a        n/a      n/a       n/a    n/a     0f66639
top_route_9 trim e     bp_top     7_finish     +5.6        0          +3.1     n/a       25     n/a     9db73bb
top_signoff_10         bp_top     sign-off     +5.6        0          +3.07    n/a       0      n/a     9db73bb
make_signoff_2 (fail)  both       sign-off     +5.6        0          +3.07    n/a       0      n/a     9db73bb
make_signoff_3         both       sign-off     +5.6        0          +3.07    n/a       0      n/a     1467a17
top_release_2          bp_top     release      +5.6        0          +3.07    n/a       0      n/a     9db73bb
engine_route_6         bp_engine  7_finish     0 (+29.8)   0          +8.7     0         0      56.7%   2f414bb
engine_signoff_7       bp_engine  sign-off     0 (+20.9)   0          +12.2    0         0      56.7%   69d9535
top_route_10 place     bp_top     4_place      0 (+55.3)   0          n/a      n/a       n/a    n/a     2f414bb
top_route_10 tree      bp_top     5_cts        0 (+9.7)    0          +2.2     n/a       n/a    n/a     2f414bb
top_route_10 GR a      bp_top     6_route      -210.0      -4,227     -5.4     0         n/a    n/a     2f414bb
top_route_10 GR b      bp_top     6_route      0 (+10.8)   0          -5.4     0         n/a    n/a     0734888
top_route_10 DR        bp_top     6_route      0 (+10.8)   0          -5.4     0         183    n/a     0734888
top_route_10 ECO       bp_top     6_eco        -12.2       -48.0      -10.9    n/a       22     n/a     6af85f3
top_route_10 trim      bp_top     6_trim       0 (+0.9)    0          +3.0     n/a       22     n/a     6af85f3
top_signoff_11 (fail)  bp_top     sign-off     0 (+0.87)   0          +3.01    n/a       0      n/a     6af85f3
top_route_10 mend      bp_top     7_finish     0 (+1.2)    0          +2.9     n/a       2,040  n/a     5953f4f
top_signoff_12         bp_top     sign-off     0 (+1.2)    0          +2.95    n/a       0      n/a     5953f4f
top_route_10 tune      bp_top     7_finish     0 (+1.2)    0          +2.9     n/a       2,040  n/a     1019895
top_signoff_13         bp_top     sign-off     0 (+1.2)    0          +2.95    n/a       0      n/a     1019895
make_signoff_4 (fail)  both       6_mend       n/a         n/a        n/a      n/a       n/a    n/a     5996dc8
engine_route_7         bp_engine  7_finish     0 (+20.8)   0          +4.7     0         0      56.7%   e7a46c8
engine_signoff_8       bp_engine  sign-off     0 (+13.6)   0          +4.73    0         0      56.7%   e7a46c8
top_route_11 place     bp_top     4_place      0 (+55.3)   0          n/a      n/a       n/a    n/a     e7a46c8
top_route_11 tree      bp_top     5_cts        0 (+9.7)    0          +2.2     n/a       n/a    n/a     e7a46c8
engine_route_8         bp_engine  7_finish     0 (+29.8)   0          +8.7     0         0      56.7%   77009b2
engine_signoff_9       bp_engine  sign-off     0 (+20.9)   0          +12.2    0         0      56.7%   77009b2
top_route_12 place     bp_top     4_place      0 (+55.3)   0          n/a      n/a       n/a    n/a     77009b2
top_route_12 tree      bp_top     5_cts        0 (+9.7)    0          +2.2     n/a       n/a    n/a     77009b2
=====================  =========  ===========  ==========  =========  =======  ========  =====  ======  ======================

Run top_signoff_2 was ended with its machine before four of its checks
had finished, so it has no verdict (``top_route_6.rst``, section 5).
Run make_signoff_2 failed only because the kernel ended one session of
the top's routing check for want of memory, beside other sign-off runs
(``top_route_9.rst``, section 15); make_signoff_3 repeated it alone.
Run make_signoff_4 is ``make signoff`` on a clean checkout of commit
5996dc8, which stopped at the top's mend stage with no level signed off
(``top_route_11.rst``, section 1).
The utilization column is placed cells, taps and macros over the core.
For the top it is not a single figure: the west block and the corridor are
given in each record.

2. Records
==========

The records of the runs are the following files in this folder:
``sizing.rst`` (first synthesis of both levels and the choice of
``NUM_ENGINES``), ``engine_place_1.rst``, ``engine_route_1.rst`` (with the
physical sign-off run), ``top_place.rst`` (the three top placements),
``engine_route_2.rst`` (the engine after the clock and port fixes, its ECO
stage and its whole sign-off runs), ``top_route_1.rst`` (the top's first
pass to GDS, with the clock tree findings), ``engine_route_3.rst`` (the
engine with denser M5 straps and its sign-off runs), ``top_route_2.rst``
(the top's clock regions and its layout pass), ``top_route_3.rst`` (the
top's layout pass to GDS and its sign-off run), ``engine_route_4.rst``
(the engine rebuilt on a new machine, with its sign-off runs) and
``top_route_4.rst`` (the top with the column scan stages and the
station), ``top_route_5.rst`` (its detailed route, ECO stage and
finish), ``top_route_6.rst`` (its ECO stage to GDS and sign-off run
top_signoff_2) and ``top_route_7.rst`` (both levels rebuilt on a new
machine, run engine_route_5 among them, the top's hold mend on global
routes, its ECO stage's three attempts, the trim stage, sign-off runs
top_signoff_3 and top_signoff_4, and the engine's release run
engine_release_1) and ``top_route_8.rst`` (the trim stage's grid repair
and the ECO stage's attempts on the route of run top_route_7) and
``top_route_9.rst`` (the ECO stage's far clock sinks, engine port maxima
and long nets after legalization, the moved load gate of an engine
output and the trim stage's slew step, with sign-off runs top_signoff_8
and top_signoff_9, SIGNOFF PASS, the top's release run, a read-only
clock study of the trunk and the engine reset paths, and attempt e, the
trim stage's hold target, with sign-off runs top_signoff_10 and
make_signoff_3) and ``top_route_10.rst`` (both levels rebuilt for the
register file's ``STATUS`` mend and the ``clk_cfg`` offset range, with
the engine's sign-off run engine_signoff_7 on its new route, the top's
ECO and trim stages, sign-off run top_signoff_11, the mend stage,
sign-off run top_signoff_12, the tune stage and sign-off run
top_signoff_13) and ``top_route_11.rst`` (the mend stage's stop in
``make signoff`` on a clean checkout, run make_signoff_4, and both levels
rebuilt from an empty build folder with the mend stage's slew measure,
with the engine's sign-off run engine_signoff_8) and ``top_route_12.rst``
(both levels rebuilt again from an empty build folder for ``make
signoff`` from a clean checkout, with the engine's sign-off run
engine_signoff_9). The
excerpts of reports that the records cite are in ``excerpts/``, and
``signoff.csv`` holds the figures of the last recorded sign-off run of
each level.
