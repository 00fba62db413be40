.. ===========================================================================
.. closure4.rst
.. Run record: whole run of commit 7751ef4
.. ===========================================================================

==============================
Whole run of commit 7751ef4
==============================

1 Run
=====

This run is one ``make signoff`` in one invocation, from a clean checkout
of commit 7751ef4 into an empty build folder, on 2026-12-25 from 08:01
UTC, at the flow's pinned thread counts. Its RTL is that of 45e247e. It is
the first whole run of the labeler spreading (``runs/labeler_spread.rst``)
and of the post-route repair that routes only the changed nets, in two
rounds (``runs/eco_changed.rst``). The trial of ``runs/clock_strips.rst``
ran beside it from its placement, at 4 threads.

2 Stages
========

Times are the flow's own elapsed times; slack is the flow's own report at
ss after each stage, on placement parasitics up to the tree step and on
global-route parasitics after it.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Synthesis            1.5 min    \-
Floorplan            1.0 min    \-           core 3,570.06 x 1,784.32 um
Global placement     44.8 min   -1.22        88 partial blockages at 75% over
                                             the delta E table units, 94 at
                                             60% over the labeler's
                                             pin-dense bins
Placement repair     9.4 min    -1.37        TNS -40.3 ns
Detailed placement   4.5 min    -1.37        TNS -28.4 ns
Clock tree           17.7 min   -1.54        before the hook's repair; 626
                                             delay buffers, ungated
                                             registers 3.667 to 3.844 ns
Global route         11.6 min   -1.59        no overflow after 17 extra
                                             iterations; TNS -202.0 ns
Detailed route       36.6 min   \-           no violation after 15 passes
Final report         5.8 min    -1.41        TNS -20.9 ns
==================== ========== ============ ================================

Global route fell only 0.05 ns from the tree step, where the run of
7ba1a42 fell 8.7 ns (``runs/closure3.rst``, section 3), and the final
report before repair reads -1.41 ns against -10.51. The labeler hot spot
no longer decides the routed block.

The post-route repair (variant ``eco``) gave these figures of its own at
ss and ff. Each round repairs on the placement estimate with the
extraction of the route before it read over it, then routes the changed
nets and extracts the result.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Base route, extracted        -1.905    -49.0    131       0.478/0.086  1,307   30
Round 1, repair_design       -1.154    -23.4    109       0.478/0.086  13      1
Round 1, setup and hold      -0.201    -0.5     5         0.587/0.150  13      1
Round 1, routed, extracted   -1.101    -16.0    67        0.577/0.136  402     18
Round 2, repair_design       -0.827    -8.5     48        0.577/0.136  111     3
Round 2, setup and hold      -0.208    -0.6     4         0.577/0.150  111     3
Round 2, routed, extracted   -0.281    -2.0     15        0.575/0.148  177     7
============================ ========= ======== ========= ============ ======= =====

Round 1 changed 5,796 nets and removed the wires of 4,974 of them (10:22
to 11:11 UTC), round 2 changed 2,125 and removed 1,888 (11:11 to 11:48).
Each round's detailed route ended with no violation. The antenna check
after each route found 107 nets in round 1 and 21 in round 2, and after
each round's antenna repair and route 8 and 2. The flow's final report of the
repaired block reads -0.17 ns (TNS -0.71 ns).

3 What the routed block shows
=============================

The labeler no longer leads. An OpenSTA session on the run's hand-off
netlist, ss SPEF and functional SDC, which reads the same worst slack as
sign-off, lists the 15 failing endpoints: 13 in the delta E unit, most
of them the T-weight table (``u_de2000/u_tw``, ``table_d`` to ``value``
and ``value`` to ``stage19_p_high``) and the first CORDIC reciprocal
(``front[0].u_cordic``, ``recip[3]`` to ``residual``), and 2 in the
labeler (``waiting_head[3]`` at -0.15 ns and ``candidate[0]`` at
-0.03 ns)::

    u_de2000/stage19_p_high[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.24   15.52   -0.28 (VIOLATED)
    u_de2000/u_tw/value[10]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   15.37   15.63   -0.26 (VIOLATED)
    u_de2000/u_tw/value[13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   15.38   15.62   -0.24 (VIOLATED)
    u_de2000/front[0].u_cordic/residual[9]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)   15.32   15.55   -0.23 (VIOLATED)
    u_de2000/u_tw/value[12]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   15.39   15.61   -0.22 (VIOLATED)
    u_de2000/front[0].u_cordic/residual[2]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)   15.35   15.52   -0.17 (VIOLATED)
    u_labeler/waiting_head[3]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   15.05   15.21   -0.15 (VIOLATED)
    u_de2000/stage19_p_high[19]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.22   15.35   -0.13 (VIOLATED)
    u_de2000/stage19_p_high[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.21   15.34   -0.13 (VIOLATED)
    u_de2000/rc_middle$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.13   15.20   -0.07 (VIOLATED)
    u_de2000/stage20_v_high[25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.22   15.29   -0.06 (VIOLATED)
    u_de2000/u_tw/value[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   15.39   15.45   -0.06 (VIOLATED)
    u_labeler/candidate[0]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   15.51   15.54   -0.03 (VIOLATED)
    u_de2000/stage16_mean_base[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   15.29   15.32   -0.02 (VIOLATED)
    u_de2000/stage16_delta_c[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.21   15.23   -0.02 (VIOLATED)

The worst slew
pins are in the same table (``u_de2000/u_tw/_3088_/D``, 3.71 ns at ss),
whose cells sit under the 75% blockages of the spreading step.

The nets behind the worst slew and capacitance pins were made long by
the repair rounds' routes, not by placement. The table gives their total
capacitance at ss in the repair's own extractions of the base route and
of each round's route, and the half-perimeter of their pins on the final
database:

========================== ========== ========== ========== ========== ========
Net (driver)               Pin span   Base route Round 1    Round 2    Loads
========================== ========== ========== ========== ========== ========
``u_de2000/u_tw/_0367_``   75.8 um    0.018 pF   0.018 pF   0.127 pF   2
(nor2_1)
``u_labeler/_16037_``      234.6 um   0.081 pF   0.377 pF   0.373 pF   2
(nand3_4)
``u_de2000/u_tw/_1580_``   158.5 um   0.066 pF   0.104 pF   0.280 pF   8
(nand2b_2)
========================== ========== ========== ========== ========== ========

At the 0.15 to 0.21 fF per um of routed signal wire that
``runs/rc_causes.rst`` found, 0.127 pF on a 76 um span is 600 to 850 um
of wire, about ten times the span. Each net grew in the round that routed
it again. ``u_de2000/u_tw/_0367_`` kept its three cells' masters and
places from round 1 to round 2, so it was counted as changed only
because the repair counts every net of a changed cell, through another
pin of one of its cells (which pin was not read). Round 2 removed its
wires, and its new global route has 51 guide boxes against 16 before.
Why the global route of changed nets among kept ones takes such detours
was not read.

Each repair round's route lost most of its estimate's gain: round 1 went
from -0.201 ns on the estimate to -1.101 ns routed, round 2 from
-0.208 ns to -0.281 ns. The second round works on the first round's
extraction, so its estimate is closer, and the two rounds together
finished at -0.281 ns, against -0.590 ns after the whole reroute of the
run of 7ba1a42. The loss is of the kind that ``runs/eco_changed.rst``
found, where changed nets routed longer than their estimate; which nets
lost it in this run was not read.

4 Sign-off
==========

Sign-off's lines for the checks that did not pass::

    fail nets: 2 nets break an antenna rule: net110 on met3 at u_table_ref_0/eco_macro_buf_631362/A (ratio 7406.74, at most 7294.76), net31896 on met1 at u_blob_store/history2_data[79]$_DFF_P_/SCE (ratio 444.72, at most 400.00)
    fail slew/func/ss_100C_1v60: 184 pins over; worst u_de2000/u_tw/_3088_/D 3.71 ns (at most 1), u_de2000/u_tw/_3230_/B1 3.709 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_labeler/_41489_/Y 376.6 fF (at most 227.1), u_de2000/u_tw/_2518_/Y 304.1 fF (at most 178.5)
    fail slew/func/tt_025C_1v80: 23 pins over; worst u_de2000/u_tw/_3088_/D 2.021 ns (at most 1), u_de2000/u_tw/_3230_/B1 2.019 ns (at most 1)
    fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_de2000/u_tw/_3087_/Y 118.4 fF (at most 86.07)
    fail slew/func/ff_n40C_1v95: 12 pins over; worst u_de2000/u_tw/_3088_/D 1.291 ns (at most 1), u_de2000/u_tw/_3230_/B1 1.29 ns (at most 1)
    fail setup/func/ss_100C_1v60: -0.28137 ns (at least 0), u_de2000/u_tw/value[10]$_DFF_P_/Q to u_de2000/stage19_p_high[22]$_DFF_P_/D; 15 of 40962 endpoints miss, by 2.074 ns in all
    fail pending/*: nothing fails under the pending row dsu:clocks: remove the row
    error rc_estimate: the command fails without the fault: make[1]: *** [flow/checks.mk:58: rc-correlation] Error 1
    error clock_off_tree: the command fails without the fault: make[1]: *** [flow/checks.mk:54: clock-report] Error 1

The shift mode repeats the slew and capacitance lines. Antenna, slack
and electrical stand under their pending rows and are open. The clocks
check failed only on its pending row: clock slew at tt, which the row
held open with 13 pins in the run of 7ba1a42, has no pin over 150 ps in
this run, so the row had gone stale and sign-off asks for its removal. It
is removed after this run. Setup at ss is the best of any whole run
(-0.281 ns against -0.590 ns), and slew at ss fell from 338 to 184 pins.
DRC passed, as did LVS, equivalence, routing, IR drop, power, crossings,
gate-level simulation, bench, coverage, mutants and goals. Faults
caught 7 of 9: ``clock_off_tree`` and ``rc_estimate`` wait on the clock
report and RC correlation, which fail on the design.

The verdict::

    SIGNOFF FAIL dsu (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical, faults; not applicable: frozen, rebuilt, levels, record

The figures sign-off wrote are in ``runs/signoff.csv``.

5 Own checks
============

The table gives the project's checks on the repaired block, run by the
same ``make signoff``.

===================== ========= ===================================================
Check                 Verdict   Figure
===================== ========= ===================================================
Scan shift            PASS      8 chains, 16,424 scan flops, on the final netlist
Four-state, RTL       PASS      no unknown control output after reset
Four-state, netlist   PASS      the same on the final netlist
Clock report          FAIL      clk_px register skew 0.495 ns (3.580 to 4.075),
                                insertion 4.075 ns; macros 3.906 ns pass; ff
                                passes
RC correlation        FAIL      155 of 500 paths (151 on capacitance, worst
                                40.1%; 63 on delay, worst 17.6%)
Stage margins         PASS      placement -1.365, tree -0.301 and global route
                                -1.406 ns, less their margins (1.10, 1.80,
                                0.00), are at or below the routed -0.281 ns
===================== ========= ===================================================

The clock report's lines::

    slow   clk_px   register   16295     3.580     3.812     4.075     0.495     0.263     0.300  FAIL
    slow   clk_px   macro         16     3.562     3.776     3.906     0.344     0.250     0.500  PASS
    clock-report FAIL at slow: clk_px register skew 0.495 ns over 0.300; clk_px register insertion delay 4.075 ns over 4.000

The routed tree is narrower than in the run of 7ba1a42 (0.495 against
0.602 ns, latest register 4.075 against 4.550 ns), because the labeler
branch no longer detours round the hot spot. The read data strips of
``runs/clock_strips.rst`` came after this run and are not in it. The
largest RC-correlation misses are wire capacitance on the labeler's
``waiting_read`` fan-out and the CORDIC's ``recip[3]`` fan-out, where the
estimate is 38 to 40% below the extraction, and the port wires from
``px_in_*``, where it is 33% above; their split by cause was not made for
this run.

6 Hand-off views, and what was not checked
==========================================

The hand-off views came last in the same ``make signoff``, which ended at
12:55 UTC (4 h 52 min in all, 17,518 s) with make's error status, as it
does whenever sign-off does not pass: 12 views, 11 read-backs, all
passed. The ss timing view reads -0.281 ns setup and +0.574 ns hold, the
ff view +0.145 ns hold, and the ss model gives ``clk_px`` insertion 3.121
to 3.619 ns. The manifest calls the checkout dirty because sign-off's
``--record`` rewrote ``runs/signoff.csv`` in it.

Not read in this run: why the repair rounds' routes detoured changed
nets, which nets lost the first repair round's gain, the two antenna nets'
wires and diodes, and the split of the RC-correlation misses by cause.
The run went on beside the clock strip trial (4 threads) and a formal
proof run (one or two threads), so its stage times are longer than on an
idle machine.
