.. ===========================================================================
.. closure2.rst
.. Run record: whole run of the stage 38 RTL
.. ===========================================================================

==============================
Whole run of the stage 38 RTL
==============================

1 Run
=====

This run is one ``make signoff`` in one invocation, from a clean checkout
of commit 45e247e into an empty build folder, on 2026-12-24 from 16:29
UTC. Its flow is that of the release run (``runs/release.rst``), and its
RTL adds the change of 45e247e: the labeler's two flush sets are searched
side by side ahead of the first-cycle select, and the tolerance unit's
severity product moves to a stage 38 on the run builder's side. It ran
beside the trials of ``runs/clock_balance.rst``, ``runs/spread_trial.rst``,
``runs/cell_cuts.rst`` and ``runs/rc_causes.rst``, so its stage times are
longer than the release run's, and none of the flow changes those trials
led to is in it.

2 Stages
========

Times are the flow's own elapsed times. Slack is the flow's own report at
ss after each stage.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Synthesis            1.4 min    \-           101,097 cells (16,475 flip-flops)
Global placement     55 min     -0.77
Placement repair     11 min
Detailed placement   6 min      -0.65        TNS -10.44 ns (release -1.02)
Clock tree           10 min     -1.25        before the hook's repair
                                             (release -1.87)
Global route         16 min     -3.50        no overflow; release -1.97
Detailed route       42 min     -1.79        no violation; release -0.79
Final report         7 min
==================== ========== ============ ================================

The post-route repair (variant ``eco``) gave these figures of its own at
ss, on the placement estimate with the base route's extraction read over
it.

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Base route, extracted     -2.389    -27.0    65        0.326/0.054  1,890   67
After repair_design       -0.916    -8.0     39        0.326/0.054  10      1
After setup repair        -0.071    -0.1     4         0.326/0.054  10      1
After hold repair         -0.071    -0.1     4         0.557/0.150  10      1
Rerouted, extracted       -3.215    -58.5    68        0.541/0.109  459     12
========================= ========= ======== ========= ============ ======= =====

The repair changed 4,489 nets and routed all 110,548 signal nets again,
with no violation left after one antenna round. Its estimate came to
within 0.071 ns of closure, and the whole reroute lost all of it and more.

3 Cause of the loss
===================

The worst path after the reroute is the labeler's allocation search,
``u_labeler/free_map[128]`` to ``candidate[1]`` (-2.58 ns in the final
report). Two placement buffers on it drive long nets::

     4    0.23    4.13    3.15    9.82 ^ u_labeler/place23263/X (sky130_fd_sc_hd__buf_1)
     9    0.39    2.92    2.41   14.41 ^ u_labeler/place20178/X (sky130_fd_sc_hd__buf_2)

The same ``buf_1`` drove 0.23 pF at the base run's global route as well
(slew 2.54 ns there, with 2 loads), so the global router lays it long in
both global routes. The repair, which judged the base route's detailed
wires, left a ``buf_1`` there. How the net looked in the base detailed
route, and why the repair did not size it up, was not read. The nets of
this search run across the labeler, whose flush search this RTL
doubles.

4 Sign-off
==========

Sign-off's lines for the checks that did not pass::

    fail nets: 3 nets break an antenna rule: u_table_scan_1/net30357 on met3 at u_table_scan_1/u_macro/web0 (ratio 5556.67, at most 5221.16), u_table_ref_1/net30377 on met3 at u_table_ref_1/wire30377/A (ratio 795.80, at most 400.00), u_labeler/net27847 on met3 at u_labeler/place27842/A (ratio 1151.71, at most 400.00)
    fail slew/func/ss_100C_1v60: 457 pins over; worst u_labeler/_52734_/B 4.699 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 12 pins over; worst u_labeler/place20178/X 402.4 fF (at most 198.7)
    fail setup/func/ss_100C_1v60: -3.2506 ns (at least 0), u_labeler/free_map[128]$_DFF_PN1_/Q to u_labeler/candidate[1]$_DFF_PN0_/D; 67 of 40961 endpoints miss, by 58.23 ns in all
    fail slew/func/tt_025C_1v80: 183.17 ps (at most 150), u_de2000/term_l_line[246]$_DFF_P_/CLK; 20 of 16424 pins over
    fail pending/*: nothing fails under the pending row dsu:drc: remove the row
    fail die_area_um2: 6.505e+06 (at most 6.5e+06)

Setup, slew, capacitance and clock slew stayed open under their pending
rows. Neither the tolerance unit's stage 37 nor the labeler's flush
registers appear in the failing set. The three antenna nets have no
pending row, so antenna failed. DRC found no marker, so its pending row
is stale and is removed after this run; the router did not put a via
beside the hidden cut this time, without the cell-cut fix, which came
later. The die failed its goal: the floorplan sized the core from the
larger netlist at 46% (3,576.50 x 1,787.04 um), and the outline is now
fixed at the release run's (commit 28174f9). LVS, equivalence, routing,
IR drop, power, crossings, gate-level simulation, bench, coverage and
mutants passed. Mutants caught 28 of 30 on this commit; survivor 25,
new with the split search, is caught by a bench case added later
(``runs/mutant_survivors.rst``).

The verdict::

    SIGNOFF FAIL dsu (not signed off): 23 passed; failed: antenna, drc, goals; open: slack, clocks, electrical, faults; not applicable: frozen, rebuilt, levels, record

Faults passed 6 of 9: clock_off_tree and rc_estimate wait on their own
checks as before, and routed_slow could not be shown because the
stage-margin check fails on the design in this run.

5 Own checks
============

The table gives the project's checks on the repaired block.

===================== ========= ===================================================
Check                 Verdict   Figure
===================== ========= ===================================================
Scan shift            PASS      8 chains, 16,424 scan flops
Four-state, RTL       PASS      no unknown control output after reset
Four-state, netlist   PASS      the same on the final netlist
Clock report          FAIL      clk_px skew 0.712 ns (3.681 to 4.393), macro
                                insertion 4.336 ns at ss; ff passes
RC correlation        FAIL      159 of 500 paths (157 on capacitance, worst
                                77.7%; 137 on delay, worst 43.9%)
Stage margins         FAIL      placement -0.650, tree -0.301 and global route
                                -2.211 ns less their margins are all above the
                                routed -3.215 ns
===================== ========= ===================================================

The stage margins fail because the whole reroute lost more than the
margin table allows for, and the RC correlation because the rerouted
labeler nets run far longer than their estimate.

6 Not run or not checked
========================

The hand-off views of this run were still being written when this record
was made, and are not part of it. The base route's detailed wires of the
worst labeler net were not read, nor the labeler's placement against the
release run's.
