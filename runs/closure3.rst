.. ===========================================================================
.. closure3.rst
.. Run record: whole run of commit 7ba1a42
.. ===========================================================================

==============================
Whole run of commit 7ba1a42
==============================

1 Run
=====

This run is one ``make signoff`` in one invocation, from a clean checkout
of commit 7ba1a42 into an empty build folder, on 2026-12-24 from 21:47
UTC. Its RTL is that of 45e247e (``runs/closure2.rst``). Its flow is the
first whole run of the changes made after that run: cell cuts as router
obstructions (``runs/cell_cuts.rst``), the delay-balanced clock tree
(``runs/clock_balance.rst``), the spreading of the delta E table units
(``runs/spread_trial.rst``) and the outline fixed at the release run's
die and core. It ran beside the trials of ``runs/eco_guides.rst``.

2 Stages
========

Times are the flow's own elapsed times; slack is the flow's own report at
ss after each stage, on placement parasitics up to the tree step and on
global-route parasitics after it.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Floorplan            1.2 min    \-           core 3,570.06 x 1,784.32 um
Global placement     55.6 min   -1.22        88 partial blockages at 75% over
                                             the delta E table units, 87,467
                                             cells returned
Placement repair     9.1 min    -1.50
Detailed placement   4.2 min    -1.48        TNS -20.5 ns
Clock tree           18.9 min   -2.06        before the hook's repair; 372
                                             delay buffers, ungated
                                             registers 3.973 to 4.165 ns
Global route         13.0 min   -10.79       no overflow; TNS -225.5 ns
Detailed route       31.7 min   \-           no violation after 14 passes
Final report         5.7 min    -10.51
==================== ========== ============ ================================

The post-route repair (variant ``eco``) gave these figures of its own at
ss, on the placement estimate with the base route's extraction read over
it, and after routing on its own extraction.

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Base route, extracted     -11.551   -75.4    111       0.117/-0.023 1,180   41
After repair_design       -6.336    -50.5    104       0.122/-0.015 16      2
After setup repair        -0.301    -1.5     8         0.122/-0.015 7       0
After hold repair         -0.301    -1.5     8         0.512/0.150  7       0
Whole reroute, extracted  -5.047    -24.4    48        0.502/0.115  375     14
After one antenna round   -0.584    -5.3     41        0.511/0.116  345     12
========================= ========= ======== ========= ============ ======= =====

The repair changed 5,529 nets and routed all 111,066 signal nets again
(no violation after 15 passes). The whole reroute's row comes from the
trial script of ``runs/eco_guides.rst`` run on that route's saved
database; the repair itself reports only the last row. The antenna round
routed again only around the nets that took diodes (4,269 violations in
its first pass, none after 10) and undid most of the whole reroute's loss
(``runs/eco_guides.rst``, section 6).

3 Cause of the global-route loss
================================

Setup fell from -2.06 ns at the tree step to -10.79 ns at global route.
The worst paths run through labeler nets that the global router laid far
longer than their pins: ``u_labeler/_15200_``, from ``_40472_`` (nor4_4)
to one pin 80 um away in the same rows, has 120 guide boxes over
2,394 to 2,974 um in x and 814 to 1,083 um in y, and read 0.30 pF. In the
run of 45e247e the same net, with its cells within 3 um of the same
places, had 25 guide boxes over 2,684 to 2,788 um. The labeler's cells
lie where they lay in that run (38,261 cells over 1,929 to 3,001 um in x
and 702 to 1,412 um in y, 10th to 90th percentile, against 38,304 over
1,933 to 3,003 and 710 to 1,409). Both global routes met horizontal
overflow in the same labeler gcells (about 2,600 to 2,800 um in x, 900
to 1,100 um in y) during their extra iterations, 79 and 101 of them at
iteration 10, and removed it by detours; which nets take the detours
differs from route to route. A trial global route of this run's tree
database with ``-critical_nets_percentage 10`` gave the same result to
the last figure (-10.79 ns, TNS -225.47 ns), so that option does not
reach these nets. The hot spot is the labeler's own density; relieving
it at placement was not tried in this session.

4 Sign-off
==========

Sign-off's lines for the checks that did not pass::

    fail nets: 1 nets break an antenna rule: u_de2000/u_tw/_1806_ on met3 at u_de2000/u_tw/place23441/A (ratio 679.82, at most 400.00)
    fail slew/func/ss_100C_1v60: 338 pins over; worst u_labeler/_34265_/C 3.244 ns (at most 1), ANTENNA_1676/DIODE 3.244 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 12 pins over; worst u_labeler/_52647_/Y 305.2 fF (at most 167.6), u_labeler/_52598_/Y 292.6 fF (at most 179.5)
    fail slew/func/tt_025C_1v80: 51 pins over; worst u_labeler/_52601_/B1 1.78 ns (at most 1), ANTENNA_2370/DIODE 1.78 ns (at most 1)
    fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_labeler/_33663_/Y 189.4 fF (at most 166.6)
    fail slew/func/ff_n40C_1v95: 7 pins over; worst scan_out[6] 1.158 ns (at most 1), u_labeler/_34265_/C 1.125 ns (at most 1)
    fail setup/func/ss_100C_1v60: -0.59027 ns (at least 0), u_labeler/free_map[215]$_DFF_PN1_/Q to u_labeler/compare_label[0]$_DFFE_PP_/D; 41 of 40962 endpoints miss, by 5.378 ns in all
    fail slew/func/tt_025C_1v80: 166.91 ps (at most 150), u_de2000/front[0].u_cordic/recip[6]$_DFF_P_/CLK; 13 of 16424 pins over
    error rc_estimate: the command fails without the fault: make[1]: *** [flow/checks.mk:58: rc-correlation] Error 1
    error clock_off_tree: the command fails without the fault: make[1]: *** [flow/checks.mk:54: clock-report] Error 1

The shift mode repeats the slew and capacitance lines. Every one of them
stands under its pending row, so that antenna, slack, clocks, electrical
and faults are open rather than failed. Setup at ss is the best of any
whole run so far (-0.590 ns against -0.758 in the release run), led by
the labeler's allocation search; neither the tolerance unit's stage 37
nor the labeler's flush registers fail. DRC passed, in the first whole run
with the cell cuts as router obstructions (``runs/cell_cuts.rst``). The
goals passed on the fixed outline (die 6,481,867 um2). LVS, equivalence, routing, IR drop, power,
crossings, gate-level simulation, bench, coverage and mutants passed.
Faults caught 7 of 9: routed_slow is caught now that the stage margins
pass, and clock_off_tree and rc_estimate wait on their own checks.

The verdict::

    SIGNOFF OPEN dsu (not signed off): 25 passed; open: antenna, slack, clocks, electrical, faults; not applicable: frozen, rebuilt, levels, record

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
Clock report          FAIL      clk_px register skew 0.602 ns (3.947 to 4.550),
                                macro insertion 4.379 ns at ss; ff passes
RC correlation        FAIL      152 of 500 paths (150 on capacitance, worst
                                53.2%; 124 on delay, worst 23.9%)
Stage margins         PASS      placement -1.484, tree -0.305 and global route
                                -10.790 ns, less their margins (1.10, 1.80,
                                0.00), are at or below the routed -0.584 ns
===================== ========= ===================================================

The tree step's own estimate put the ungated registers at 3.973 to 4.165
ns; the routed tree reads 3.947 to 4.550 ns, so the balance made on the
placement estimate does not hold once the clock nets are routed. Which
branches grew was not read. The stage margins pass only because the
routed slack is worse than every earlier stage less its margin; the
global route's -10.790 ns shows how far the stages disagree.

6 Hand-off views, and what was not checked
==========================================

The hand-off views came last in the same ``make signoff``, which ended
at 02:34 UTC (4 h 47 min in all) with make's error status, as it does
whenever sign-off does not pass: 12 views, 11 read-backs, all passed;
the ss timing view reads -0.590 ns setup and +0.511 ns hold, and the ss
model gives ``clk_px`` insertion 3.483 to 4.066 ns. The manifest calls
the checkout dirty because sign-off's ``--record`` rewrote
``runs/signoff.csv`` in it. The labeler's hot spot was located from the
global router's congestion reports only; its cells and nets were not
studied, and no placement change for it was tried. Which branches of the
routed clock tree are late was not read.
