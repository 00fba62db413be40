.. ===========================================================================
.. closure5.rst
.. Run record: base stages of 6042b10 and the repair of d527269
.. ===========================================================================

==================================================
Base stages of 6042b10 and the repair of d527269
==================================================

1 Runs
======

This record is not one ``make signoff``. It joins three invocations that
share one build folder, and it gives no sign-off verdict.

* ``make signoff`` from a clean checkout of commit 6042b10 into an empty
  build folder, on 2026-12-25 from 13:32 UTC, at the flow's pinned thread
  counts. It is the first whole run of the read data strip tree
  (``runs/clock_strips.rst``). It was stopped at 15:51, when the base
  route was finished and the repair had begun, because the repair's
  scripts had changed meanwhile (``runs/eco_detours.rst``).
* ``make signoff`` from a clean checkout of commit c998146, on a copy of
  that build folder without the repair's files, from 15:51. make redid no
  base stage, since their inputs' content was unchanged (only the GDS
  merge ran again), and ran the tie step and the repair. Its second round
  stopped at 16:31 in the repair's antenna repair with GRT-0183, and the
  invocation ended with make's error.
* ``make eco`` from a clean checkout of commit d527269 on a copy of that
  folder, from 17:19. Commit d527269 is c998146 with the two fixes of
  ``runs/eco_detours.rst``, section 8, on branch ``eco-c998146``. make
  reused the base stages and the tie step and ran both repair rounds
  again. Sign-off was then run on the repaired block for a subset of its
  checks only (section 5), with ``signoff run --only``, because a whole
  sign-off would not have ended within the time available.

The base stages' RTL is that of 45e247e. The clock depth changes
(``runs/clock_depth.rst``) and the global-route estimate of
``runs/rc_estimate.rst`` came after these runs and are in none of them.

2 Base stages
=============

Times are the flow's own elapsed times; slack is the flow's own report at
ss after each stage, on placement parasitics up to the tree step and on
global-route parasitics after it.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Synthesis            1.7 min    \-           101,097 cells, 16,475 flip-flops
Floorplan            1.2 min    \-           core 3,570.06 x 1,784.32 um
Global placement     45.5 min   -1.22        88 partial blockages at 75% over
                                             the delta E table units, 94 at
                                             60% over the labeler
Placement repair     9.6 min    -1.37        TNS -40.3 ns
Detailed placement   3.8 min    -1.37        TNS -28.4 ns
Clock tree           17.7 min   -1.54        before the hook's repair;
                                             ungated registers 3.798 to
                                             3.987 ns, 412 delay buffers
Global route         13.6 min   -2.66        no overflow after 18 extra
                                             iterations; TNS -188.2 ns
Detailed route       33.0 min   \-           no violation after 17 passes
Final report         5.8 min    -0.60        TNS -5.6 ns
==================== ========== ============ ================================

Placement equals that of the run of 7751ef4 to the reported digit,
since only clock scripts changed between the two commits. The final
report before repair reads -0.60 ns against -1.41 ns in the run of
7751ef4, and the repair's extraction of the base route -0.990 ns against
-1.905 ns (section 3). The global-route figure is worse (-2.66 against
-1.59 ns) on the layer-table estimate, which ``runs/rc_estimate.rst``
found 17% high on the median path.

3 Repair
========

The tie step moved 40 tie cells beside their SRAM pins and removed 171
diodes (15:53). The repair (variant ``eco``) gave these figures of its
own at ss and ff in the invocation of d527269. Each round repairs on the
placement estimate with the extraction of the route before it read over
it, then routes the changed nets and extracts the result.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Base route, extracted        -0.990    -24.8    121       0.346/0.118  1,318   29
Round 1, repair_design       -0.650    -18.5    118       0.346/0.118  18      0
Round 1, setup and hold      -0.079    -0.3     5         0.559/0.150  18      0
Round 1, routed, extracted   -0.412    -2.2     20        0.552/0.144  68      0
Round 2, repair_design       -0.412    -1.8     17        0.552/0.144  68      0
Round 2, setup and hold      -0.076    -0.2     6         0.575/0.150  68      0
Round 2, routed, extracted   -0.160    -0.7     13        0.552/0.148  68      0
============================ ========= ======== ========= ============ ======= =====

Round 1 changed 3,323 nets and removed the wires of 2,741 (17:20 to
18:03 UTC); its global route of the changed nets left 4 cells over
capacity, and no SRAM input needed a buffer. Round 2 changed 450 and
removed 407 (18:05 to 18:38), with no overflow. Each detailed route ended
with no violation. The antenna check found 34 nets after round 1's route
and 4 after round 2's, and the antenna rounds took them to 1 and then
none in each round. The invocation of c998146 had given the same round 1
up to its antenna round, which stopped with GRT-0183 and kept 34 nets;
its round 2 then stopped in the repair's own antenna repair
(``runs/eco_detours.rst``, section 8).

Round 1 still lost 0.33 ns between its estimate and its route, and
round 2 0.08 ns. repair_design left the 68 slew pins of round 1's route
as they were, since it judges the nets it repairs on the estimate, which
does not see their routed length.

The flow's final report of the repaired block reads -0.02 ns (TNS
-0.02 ns).

4 Sign-off, partial
===================

Sign-off ran on the repaired block with ``signoff run signoff/dsu.toml -D
variant=eco -j 10 --only`` and the checks of the layout, the netlist and
timing. Left out were drc, rtl, bench, coverage, mutants, faults and
the project checks (lock, design, frozen, rebuilt, levels, record). Its
lines for the checks that did not pass::

    fail pending/*: nothing fails under the pending row dsu:antenna: remove the row
    fail slew/func/ss_100C_1v60: 67 pins over; worst scan_out[6] 2.447 ns (at most 1), u_de2000/u_tw/_2894_/B1 1.457 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_de2000/u_tw/_2893_/Y 65.02 fF (at most 65.01)
    fail slew/func/tt_025C_1v80: 1 pins over; worst scan_out[6] 1.698 ns (at most 1)
    fail slew/func/ff_n40C_1v95: 1 pins over; worst scan_out[6] 1.18 ns (at most 1)
    fail setup/func/ss_100C_1v60: -0.16034 ns (at least 0), u_de2000/u_tw/value[10]$_DFF_P_/Q to u_de2000/stage19_p_high[22]$_DFF_P_/D; 15 of 40961 endpoints miss, by 0.7598 ns in all

The shift mode repeats the slew and capacitance lines. No net breaks an
antenna rule, so the antenna row is removed. Setup at ss is -0.160 ns
against -0.281 ns in the run of 7751ef4, with 0.760 ns of TNS against
2.074 ns, and slew at ss falls from 184 to 67 pins, capacitance from 7
to 1 (0.01 fF over). The worst slew pin is the port ``scan_out[6]``,
whose ``buf_12`` scan output buffer sits by the chain end at the top
right of the block, 2.95 mm of pin span from its port on the bottom edge.
Clocks passed, as did size, structure, equivalence, crossings,
placement, gate-level simulation, grid, macros, parasitics, power,
corners, IR drop, exceptions, constraints, SDC, routing and LVS. Hold is
met at every corner in both modes (worst +0.140 ns at ff). Goals failed
only because the bench was left out of the set, so its two throughput
and latency goals had no figure::

    error bench_pixels_per_kcycle: this run measured no figure bench_pixels_per_kcycle
    SIGNOFF FAIL dsu (not signed off): 18 passed; failed: antenna, goals; open: slack, electrical; not run: lock, design, bench, coverage, mutants, rtl, frozen, drc, rebuilt, levels, faults, record

5 Own checks
============

The table gives the project's checks on the repaired block, run by
``make checks VARIANT=eco`` beside the sign-off run.

===================== ========= ===================================================
Check                 Verdict   Figure
===================== ========= ===================================================
Scan shift            PASS      8 chains, 16,424 scan flops, on the final netlist
Four-state, RTL       PASS      no unknown control output after reset
Four-state, netlist   PASS      the same on the final netlist
Clock report          FAIL      clk_px register skew 0.392 ns (3.677 to 4.069),
                                insertion 4.069 ns; macros 3.899 ns pass; ff
                                passes
RC correlation        FAIL      104 of 500 paths (96 on capacitance, worst
                                34.6%; 51 on delay, worst 11.7%)
Stage margins         PASS      every stage less its margin is at or below the
                                routed -0.160 ns
===================== ========= ===================================================

The read data strips took the register skew from 0.495 to 0.392 ns, but
insertion stayed at 4.069 ns; the clock depth change came after these
runs. RC correlation fell from 155 to 104 paths outside, close to the 109
that ``runs/rc_estimate.rst`` found on the detour trial.

6 What was not done
===================

No single ``make signoff`` covers these figures, and DRC, the RTL check,
faults and the hand-off views were not run on this block. The base
stages ran beside the clock depth and wire estimate trials (4 and 2
threads) and two repair trials, so their times are longer than on an
idle machine. The cause of round 1's loss between estimate and route
(0.33 ns) was not read, nor were the 67 slew pins beyond the two named.
