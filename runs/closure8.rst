.. ===========================================================================
.. closure8.rst
.. Run record: the run of c3e3e94, repaired at cea4d62
.. ===========================================================================

=======================================
The run of c3e3e94, repaired at cea4d62
=======================================

1 Run
=====

Commit c3e3e94 carries three changes over the stopped run of e715280
(``runs/closure7.rst``, section 7):

* d310e3a: the removal of the emptied gate tree after the tree step
  counts a dummy load (a buffer or inverter whose output drives nothing,
  ``bufinv`` cells included) as no sink. In the run of e715280 a cone of
  six cells under ``clkbuf_0_clk_px``, which ended in the ``bufinv_16``
  dummy ``clkload1``, stayed on the ``clk_px`` port buffer. That buffer
  drove 0.361 pF there against 0.177 pF in the run of 3ee7a5d, and every
  ``clk_px`` sink came about 0.23 ns later at ss (OpenSTA on the tree
  step's database with the placement estimate: port buffer 0.533 against
  0.433 ns, tree root 0.443 against 0.310 ns).
* 4ac5e23 and c3e3e94: the labeler and delta E spreading
  (``place_spread.tcl``) holds every cell more than four bins from a
  blocked bin in place during its refinement, instead of moving every cell
  and returning the far ones afterwards, and stops the refinement at an
  overflow of 0.15 over the moving cells.

The run went on in a checkout of its own with the synthesis and
floorplan of the run of e715280, whose inputs are the same, and ran
``make eco`` from global placement on, started at 17:30 UTC on
2026-12-26. The spreading scripts of the checkout were brought to their
committed content before the flow read them (the timing-driven pass runs
first, for 55 minutes), so the stages from global placement on are those
of c3e3e94.

The post-route repair ran its first two rounds at c3e3e94 and its third
round, the final report, GDS, sign-off, the project's checks and the
hand-off views at cea4d62, in the same checkout. Commits a17598b and
cea4d62 add the register skew step of the third round
(``route_eco_clock.tcl``, section 6), which runs only where the round's
rule sets ``DSU_ECO_CLOCK_SKEW``; the first two rounds' rules do not, so
``route_eco.tcl`` runs in them as it did at c3e3e94. The dates of those
rounds' saved databases were set after the script's new date so that make
took them instead of repeating both rounds; a ``make`` from an empty
build at cea4d62 runs them from the same scripts and settings. The first
round's antenna session, stopped at the end of a session in its second
round, was run again from its saved whole route.

2 Placement density
===================

The old refinement moved every cell and put the cells more than two bins
from a blocked bin back where the timing-driven pass had placed them.
The cells that the blockages had pushed out, beyond the two bins, then
lay on top of returned ones, and detailed placement packed them into a
column. Counted in bins of 15 rows (40.8 um) by cell centre, over the
whole core:

============================== ======= ======= ======= =========
Database                       > 0.6   > 0.7   > 0.8   Largest
============================== ======= ======= ======= =========
e715280, global placement      121     90      53      1.00
c3e3e94, global placement      0       0       0       0.60
============================== ======= ======= ======= =========

Before the change the script was run by hand on the detailed placement
of e715280 (regions removed, which the flow adds only after the
spreading), as a trial of the held refinement: with a two-bin window 13
bins stayed over 0.8, with three 2, with four none (largest 0.78), and
the refinement converged in 142 to 149 iterations with the wire length
within 0.5%. In CI's placement without timing weights the held
refinement stalled at an overflow of 0.106 and diverged (GPL-0305) with
a target of 0.1, so c3e3e94 stops it at 0.15 over the moving cells,
about 0.1 over all cells, and tries 0.25 and then no refinement if a
target is not reached. On the CI placement it converged in 151
iterations and left no bin over 0.57. In this run the refinement held
47,909 cells and converged in 198 iterations.

3 Stages
========

Figures from the flow's own reports at ss.

==================== ============ ============ ============ ==========================
Stage                3ee7a5d      e715280      c3e3e94      Note
==================== ============ ============ ============ ==========================
Detailed placement   -1.97        -1.08        -1.25        WNS (ns); TNS -164.6, -28.9, -19.2 ns
Tree step, clk_px    3.539-3.737  4.003-4.180  3.693-3.880  registers before the balance (ns)
Global route         none         16           none         overflows after the extra iterations
Global route WNS     -4.06        -33.47       -1.47        TNS -203.57, -838.66, -26.75 ns
==================== ============ ============ ============ ==========================

The worst placed path of c3e3e94 is in the delta E sine-cosine table
(``u_de2000/u_sc/table_d[8]`` to ``value[15]``, -1.250 ns), then the
labeler (``flush_pending[7]`` to ``compare_label[1]``, -0.888 ns); the
stage 16 path no longer fails. The tree step removed 10 buffers without
a sink (4 in e715280). The project's clock report on the global-route
database, on the placement estimate, reads ``clk_px`` registers 3.704 to
3.948 ns (skew 0.244 ns) and macros within 0.386 ns of the register
mean.

4 Routed block before repair
============================

Detailed routing took 71.8 minutes with 14 threads and ended with no
violation after 15 optimization iterations (49,314 at the first). The
flow's final report of the unrepaired block, on its own extraction at ss,
reads:

============================== ============ ============
Figure                         3ee7a5d      c3e3e94
============================== ============ ============
Setup WNS (ns)                 -5.05        -1.52
Setup TNS (ns)                 -125.34      -19.51
Hold at ss (ns)                +0.045       +0.085
Slew violators                 1,427        1,408
============================== ============ ============

The worst routed path before repair runs inside the delta E unit's
CORDIC, from ``u_de2000/front[1].u_cordic/line_step[3]`` to
``recip[13]``. The slew count is the flow's, at the flow's own margins, before any
repair. Sign-off read -5.995 ns of setup on the unrepaired block of
3ee7a5d (``runs/closure6.rst``).

The project's checks on this unrepaired block (``6_final.odb`` of the base
variant), each on its own extraction:

* ``clock-report``: FAIL at ss, ``clk_px`` registers 3.633 to 4.039 ns,
  skew 0.405 ns against 0.30 and insertion 4.039 ns against 4.0; macros
  within 0.448 ns of the register mean; ``clk_rec`` 0.050 ns. At ff
  ``clk_px`` registers read 0.137 ns of skew. The unrepaired block of
  3ee7a5d read 0.966 and 4.443 ns, the repair of d527269 0.392 and
  4.069 ns. An OpenSTA session on the same extraction counts 191
  registers over 3.95 ns, on 25 leaves of 7 to 11 registers each, none
  of them dominant; the latest register's path passes two delay buffers
  of the balance (``clock_delay_13`` and ``clock_delay_714``).
* ``rc-correlation``: FAIL, 163 of 500 paths outside the bounds at ss
  (102 over 10% on wire capacitance, worst 37.4%; 154 over 3% on delay,
  worst 14.2%), against 225 on the repaired block of 3ee7a5d and 104 on
  the repair of d527269.
* ``sram-pin-slew``: FAIL, 63 of 466 SRAM inputs over 0.5 ns at ss (worst
  ``u_table_ref_1/u_macro/addr1[5]`` 1.028 ns), 3 at tt, none at ff;
  the unrepaired block of 3ee7a5d had 50 at ss, and its repair left 1.

The flow's final report lists no scan output among its slew violators;
that of the unrepaired block of 3ee7a5d listed ``scan_out[6]`` at
1.90 ns, whose buffer commit e715280 places at its pin.

5 Repair
========

The post-route repair (``make eco``, three rounds) started at 21:23 UTC
on 2026-12-26 on the routed block. Each line is the repair's own figure
at ss and ff, on the extraction of the route that the round starts from
and then on the estimate over it. The slew and capacitance counts are the
timer's, at the SDC's and Liberty's limits.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 1, routed              -1.751    -30.9    75        0.523/0.109  1828    22
Round 1, repair_design       -0.593    -9.2     51        0.523/0.109  3       0
Round 1, setup repair        -0.370    -1.4     8         0.523/0.109  3       0
Round 1, hold repair         -0.370    -1.4     8         0.566/0.150  3       0
Round 2, routed              -0.498    -3.0     20        0.522/0.122  32      0
Round 2, setup repair        -0.363    -1.2     7         0.522/0.122  28      0
Round 2, hold repair         -0.363    -1.2     7         0.563/0.150  28      0
Round 3, routed              -0.441    -1.6     9         0.521/0.122  28      0
Round 3, skew repair         -0.441    -1.6     8         0.521/0.122  28      0
Repaired block (after fill)  -0.441    -1.6     8         0.521/0.122  28      0
============================ ========= ======== ========= ============ ======= =====

Round 1 changed 3,326 nets (3,891 in 3ee7a5d), round 2 468 and round 3
11. The global route of each round's changed nets ended with no overflow
(3ee7a5d: 11 overflows in round 2). Each round's detailed route ended
with no violation at its first attempt: 35, 11.5 and 12.5 minutes. The
antenna sessions left no violation: round 1 inserted 233 diodes for 36
nets and a second round took the 5 left to 3, which round 2 repaired
before its route; round 2 needed one antenna round for 2 nets, round 3
none. Round 3's ``repair_design`` found 45 slew violations at its 20%
margin, and the timer's count at the limits stayed at 28.

The worst path of the repaired block, on the repair's extraction, runs in
the delta E unit's sine-cosine table, from ``u_de2000/u_sc/table_d[6]``
to ``value[15]``: 24 cells and 12.06 ns of data path, of which four
``xor3`` cells take 3.5 ns, against 12.5 ns less 0.4 ns of uncertainty and
0.474 ns of setup of the ``sdfxtp_4`` capture register. The next are the
same table's ``value[11]`` (-0.337 ns), the T-weight table
(``u_de2000/u_tw/table_d[3]`` to ``value[12]``, -0.255 ns) and
``u_sc/value[2]`` (-0.245 ns). Sizing within footprints, which is all
that the repair does on a routed block, does not shorten these paths.

6 Register skew repair
======================

The project's clock report on the unrepaired block read ``clk_px``
registers 3.633 to 4.039 ns at ss. Compared, register by register, with
an OpenSTA session on the tree step's database (placement estimate), the
routed tree is within 0.02 ns of the estimate stage by stage, except for
two kinds of branch:

* The last-level net ``clknet_8_32__leaf_clk_px_regs`` (clkbuf_16, seven
  loads over a 379 um box) extracted at 135.2 fF against 66.8 fF on the
  estimate. Its edge at the loads was 0.252 ns against 0.153, the stage
  took 0.10 ns more, and the four delay buffers of the balance on it
  (``clock_delay_706``, ``714``, ``770``, ``950``, clkbuf_2) 0.05 ns
  more with the slower edge. Their four leaves held the latest 28
  registers, 4.020 to 4.039 ns.
* The upper tree, on the double-spaced rule, came 0.05 to 0.07 ns faster
  than the estimate, and the branches without a late last-level net, such
  as ``clkbuf_8_6__f`` and ``clkbuf_8_30__f``, kept that gain. Their
  leaves held the earliest registers, 3.633 to 3.69 ns.

In the same session, sizing the four delay buffers up made their leaves
later (clkbuf_4: 4.061 to 4.080 ns), because the larger inputs load the
slow net. Taking a leaf of ``clkbuf_8_30__f`` one size down moved it from
3.633 to 3.707 ns; in the repair round the same change left a register
clock edge of 0.219 ns, over the balance's bound of 0.20 ns.

The third round's step (``route_eco_clock.tcl``) read the round's
extraction with the estimate over the nets that repair had changed:

======================================== ========== =========== =======
Change                                   Spread     Registers   Kept
======================================== ========== =========== =======
Before the step                          0.386      3.648-4.034
``clock_delay_714`` taken out            0.379      3.648-4.027 yes
``clkbuf_leaf_141`` one size down        \-         \-          no, edge 0.219 ns
``clock_delay_770`` taken out            0.359      3.648-4.007 yes
``clock_delay_950`` taken out            0.356      3.648-4.004 yes
``clkbuf_leaf_1535`` one size up         0.350      3.648-3.998 yes
``clkbuf_leaf_1531`` one size up         0.351      3.648-3.999 yes
``clkbuf_leaf_1533`` one size up         0.350      3.648-3.998 yes
``clock_delay_706`` taken out            0.347      3.648-3.995 yes
``clkbuf_leaf_1532`` one size up         \-         \-          no, spread 0.350
======================================== ========== =========== =======

The step took 66 s and ended with no change left for the earliest
register, whose leaf cannot be made smaller within the edge bound. Setup
WNS stayed at -0.441 ns, failing endpoints went from 9 to 8, and hold
stayed at 0.521 and 0.122 ns. The project's clock report on the signed-off
block reads ``clk_px`` registers 3.648 to 3.996 ns: skew 0.348 ns and
insertion 3.996 ns.

7 Sign-off
==========

``make signoff`` ran sign-off on the repaired block (``signoff run
signoff/dsu.toml -D variant=eco --record -j 10``) from 03:21 to 05:23
UTC on 2026-12-27 at cea4d62, with the pending rows of 2724d01, beside
the project's checks. Its verdict was SIGNOFF FAIL, with 26 checks
passed, clocks and electrical failed, and slack and faults open. DRC took
94 minutes of that.

============ ======== ==================================================
Check        Result   Items
============ ======== ==================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     15 of 15 (1,000 pixels per kcycle, 38 cycles)
coverage     pass     3 of 3 (95.51% lines, 94.46% branches)
mutants      pass     2 of 2 (29 of 30, 17 of 20 in control)
gatesim      pass     22 of 22
size         pass     2 of 2 (111,476 cells, buffers and ties aside)
equiv        pass     6 of 6
rtl          pass     7 of 7
structure    pass     6 of 6
crossings    pass     6 of 6
placement    pass     4 of 4
macros       pass     11 of 11
grid         pass     7 of 7
routing      pass     6 of 6
antenna      pass     no net breaks the rule
power        pass     4 of 4 (230.0 mW)
ir           pass     VSS 0.246%, VDD 0.185%, at the block's 0.5% share
drc          pass     3 of 3
lvs          pass     11 of 11
corners      pass     12 of 12
parasitics   pass     3 of 3
slack        open     41 of 42, setup at ss -0.441 ns on 8 endpoints
clocks       fail     14 of 16
electrical   fail     17 of 22
sdc          pass     23 of 23
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     4 of 4
faults       open     7 of 9
record       n/a      16 figures written to ``runs/signoff.csv``
============ ======== ==================================================

Hold is met at every corner in both modes, worst +0.122 ns at ff. Setup
fails only at ss in ``func`` mode::

    fail setup/func/ss_100C_1v60: -0.44102 ns (at least 0), u_de2000/u_sc/table_d[6]$_DFF_P_/Q
         to u_de2000/u_sc/value[15]$_DFF_P_/D; 8 of 40961 endpoints miss, by 1.61 ns in all

Electrical fails on five items. Slew at ss fails in both modes on the
same 25 pins, which sit on three nets of the tetrahedral units: one to
``u_tetra_scan/place22921`` with four antenna diodes (1.114 ns), one to
``u_tetra_ref/place23034`` with seven (1.062 ns) and the scan hop from
``u_tetra_scan/bank1_node[19]`` to ``bank1_node[20]`` with ten
(1.013 ns); 21 of the pins are the diodes (``ANTENNA_*_kept``) that the
global route's antenna repair added. The other three items are the
pending rows of slew at tt and ff and capacitance at ss, under which
nothing fails any more: no capacitance pin is over at any corner, and no
slew pin at tt or ff::

    fail slew/func/ss_100C_1v60: 25 pins over; worst u_tetra_scan/place22921/A 1.114 ns (at most 1)

Clocks fails on the register clock edge at tt, in both modes::

    fail slew/func/tt_025C_1v80: 201.23 ps (at most 150), u_config/tolerance_shadow[163]$_DFF_PN1_/CLK;
         50 of 16424 pins over

All 50 pins are ``u_config`` tolerance and gain shadow registers, which
the configuration unit's gated clocks drive; the worst hangs with ten
others on ``clkbuf_leaf_gate_5`` (clkbuf_8). That leaf and its net are
the same in the unrepaired block, so the edge comes from this run's tree
step. Port register skew passes in every mode and corner (``clk_px``
0.142 ns at ss). The faults ``clock_off_tree`` and ``rc_estimate`` stay
open, because the clock report and RC correlation fail on this block
without them (section 8).

8 Project checks
================

``make checks`` on the repaired block (``eco`` variant), run by
``make signoff`` beside sign-off, each check on its own extraction:

* ``scan-shift``, ``xcheck`` (RTL and netlist) and ``stage-margins``
  pass; the stage margins hold against the routed -0.442 ns (placement
  -1.250, tree -0.503, global route -1.134 ns).
* ``clock-report``: FAIL at ss, ``clk_px`` registers 3.648 to 3.996 ns,
  skew 0.348 ns against 0.30 and insertion 3.996 ns against 4.0; macros
  within 0.428 ns of the register mean; ``clk_rec`` 0.049 ns; at ff
  ``clk_px`` 0.108 ns.
* ``rc-correlation``: FAIL, 114 of 500 paths outside the bounds at ss:
  104 over 10% on wire capacitance (worst 37.7%) and 47 over 3% on delay
  (worst 10.4%). The estimate reads low on average (capacitance -3.3%,
  delay -1.1%). Of the 114 paths outside, 97 come from the labeler's
  ``free_map`` (44 of the 44 such paths among the 500) and
  ``flush_pending`` (23 of 27), the CORDIC of the delta E front end (18 of
  43) and the pixel input ports (12 of 17). The 71 labeler paths read 12%
  less wire capacitance on the estimate than extracted on average (8% to
  19%).
* ``sram-pin-slew``: FAIL at ss, 3 of 466 SRAM inputs over 0.5 ns,
  worst ``u_table_scan_1/u_macro/din0[15]`` 0.510 ns; none at tt (worst
  0.305 ns) or ff.

``make handoff``, run by ``make signoff`` after sign-off, wrote the 12
hand-off views of this block and passed its 11 read-back sessions; the
manifest names cea4d62 as dirty, since sign-off's ``--record`` had
written ``runs/signoff.csv`` in the checkout. ``make signoff`` ended with
make's error status, as it does while sign-off does not pass.

9 Against the figures listed before
===================================

The figures that the project listed for the repair of d527269 on the
base stages of 6042b10 (``runs/closure5.rst``), the repair of 3ee7a5d
(``runs/closure7.rst``) and this block:

==================================== ========== ================ ================ ================
Item                                 Target     d527269          3ee7a5d          This block
==================================== ========== ================ ================ ================
Setup at ss, func: WNS (ns)          0          -0.160           -2.837           -0.441
Setup at ss, func: endpoints         0          15               114              8
Slew at ss, func (pins over 1 ns)    0          67               131              25
Slew at tt and ff, func              0          1 each           7 each           0
Capacitance at ss and tt, func       0          1 and 0          8 and 3          0 and 0
clk_px register skew at ss (ns)      0.30       0.392            0.886            0.348
clk_px insertion at ss (ns)          4.0        4.069            4.380            3.996
RC correlation (paths outside)       0 of 500   104              225              114
Register clock edge at tt            150 ps     met              met              50 pins, 201 ps
==================================== ========== ================ ================ ================

Slew, capacitance, clock skew and insertion come back within the figures
listed before, and insertion and capacitance meet their targets. Setup
WNS and RC correlation stay past them: the sine-cosine table path
(section 5) and the labeler's wire capacitance on the estimate (section
8). The clock edge at tt fails where the earlier blocks passed.

10 What was not done
====================

* The 50 ``u_config`` register clock pins over 150 ps at tt were found
  only in sign-off's report; why this run's tree step left their gated
  clock leaves with that edge was not read, and no repair of them was
  tried.
* The sine-cosine table path was read from the repair's extraction and
  sign-off's report only; no synthesis or RTL change for it was tried.
* The 25 slew pins were listed from sign-off's report; no repair of
  their nets was tried.
* The RC correlation's paths were counted by unit; the estimate was not
  changed.
* The skew step's target of 0.27 ns was not reached, since the earliest
  register's leaf had no smaller size within the edge bound; no other way
  to delay the earliest branches was tried.
