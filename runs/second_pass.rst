.. ===========================================================================
.. second_pass.rst
.. Run record: second make signoff
.. ===========================================================================

=================
Second full pass
=================

1 Run
=====

``make signoff`` was started on commit c0094c4 with the RTL of commit
e0afd72 (the labeler change after the freeze) and an empty stage folder.
Synthesis, floorplan and placement ran on the inputs of that commit. The
clock tree, global routing and detailed routing read the flow library as
later commits left it, because each stage reads its hooks when it starts.
The table names the commit whose hooks each stage ran with. Every figure
is ``clk_px`` at ss 1.60 V 100 C with 5% OCV and 0.4 ns setup uncertainty,
on the flow's own estimates.

2 Changes from the first pass
=============================

The changes below were made from the first pass's reports and the routing
trial (``runs/routing_trial.rst``).

============================ ========== =============================================
Change                       Commit     Cause
============================ ========== =============================================
Labeler group select one     e0afd72    Lookup-to-compare path, the first pass's
stage earlier                           worst (-0.938 ns after the tree)
Placement density 0.45       c0094c4    935 of 5,737 20 um bins above 70% cell area,
(was 0.60)                              58,741 violations in the first routing pass
Clock port buffers           2ff5e3e    1.85 and 1.94 ns of slew at the tree roots
Capacity adjustments 0.60,   b222c57    Trial: 43,579 violations in the first
0.45, 0.20, 0.15                        routing pass, against 58,741
Names without inner bus      13f6a11    Trial: SPEF names stopped power, IR and RC
index                                   correlation
Antenna repair after         this run   GRT-0232 in the global-route hook
detailed routing
============================ ========== =============================================

3 Stages
========

The table gives each stage's time and the timing that the flow reported.
The clock-tree row is after the hook's repair.

========================== ========== ========== ========== =========== ==========
Stage                      WNS (ns)   TNS (ns)   Endpoints  Time (min)  Hooks of
========================== ========== ========== ========== =========== ==========
Synthesis                  \-         \-         \-         3           c0094c4
Floorplan and power grid   \-         \-         \-         3           c0094c4
Global placement           \-         \-         \-         87          c0094c4
Buffering (repair_design)  \-         \-         \-         14          c0094c4
Detailed placement         -0.97      -15.73     \-         8           c0094c4
Clock tree and repair      -0.084     -0.9       3          10          19ab18f
Global route (second try)  -1.39      -222.0     400         20          3e77df9
Detailed route             \-         \-         \-         47          3e77df9
========================== ========== ========== ========== =========== ==========

Synthesis gave 99,198 cells (93,739 without buffers) with 16,451 flip-flops,
against 98,499 at the freeze. At 46% starting utilization the core is
3,572.36 x 1,784.32 um. Buffering repaired 354 slew and 9 capacitance
violations with 236 buffers and 333 resized cells. Against the first pass,
detailed placement read -0.97 ns where it had read -1.50 ns, and the clock
tree's repair left 3 endpoints where it had left 22. Hold needed 549
buffers, against 866.

The project's clock report on the tree database gave the figures below.
The port buffers took about 1 ns off the latest arrival, but the register
skew at ss is still about twice the target.

====== ======= ========= ======= ======= ======= ========= =======
Corner Clock   Sinks     Min     Mean    Max     Skew      Result
====== ======= ========= ======= ======= ======= ========= =======
ss     clk_px  registers 4.329   4.624   4.925   0.596     FAIL
ss     clk_px  SRAMs     4.480   4.668   4.926   0.446     FAIL
ss     clk_rec registers 2.240   2.341   2.894   0.654     FAIL
ff     clk_px  registers 1.597   1.717   1.824   0.227     PASS
ff     clk_rec registers 0.831   0.873   1.112   0.281     PASS
====== ======= ========= ======= ======= ======= ========= =======

4 Failures on the way
=====================

The first clock-tree attempt stopped after 8 minutes with
``[ERROR EST-0104] inconsistent parasitics state`` at the first
``insert_buffer`` of the port buffers. The hook had just reconnected the
SRAM clock pins through OpenDB, which leaves the estimator's state behind.
The port buffers now go in first, on freshly estimated parasitics, and the
second attempt ran through.

Global routing left 50 overflows, all along the north core edge over the
north SRAM row, and none in the delta E term tables where the first pass
and the trial had crowded.

.. code-block:: text

   met1            464624        169946           36.58%             1 /  0 /  1
   met2            645530        249172           38.60%             0 /  1 / 22
   met3            696963        182385           26.17%             1 /  1 / 15
   met4            459261         83032           18.08%             1 /  1 / 12
   Total          2266378        684535           30.20%             3 /  3 / 50

Its antenna hook then found 1,345 violating nets, inserted 4,129 diodes
over two rounds, and stopped 43 minutes into the step with
``[ERROR GRT-0232] Routing congestion too high``, although congestion was
allowed. The first pass's global routes had had no overflow, so the
earlier trial of the hook had not met this. The hook now only counts
antennas, and the post-route repair (``runs/route_eco.rst``) repairs them
after detailed routing. Global routing was run again without the repair,
and gave the same 50 overflows in 11 minutes of routing. Without any
repair after the tree's hook, its parasitics left 400 setup endpoints
(worst ``u_blob_store/read_data[68]`` to ``acc_sum[4]``), 1,110 slew and
60 capacitance violations, and no hold violation. ``check_antennas`` found
857 violating nets, and the pre-routing hook rewrote the names of the
eight scan port buffers.

5 Detailed routing
==================

Detailed routing on 14 threads reached no violation after 14 passes in
42 minutes, where the first pass still had 149 after 16 passes and 190
minutes. The table gives the violations after each pass of both.

====== ============ =============
Pass   First pass   Second pass
====== ============ =============
0      58,741       41,359
1      30,938       15,020
2      29,010       12,660
3      7,879        1,982
4      3,759        495
5      2,530        244
6      1,819        138
7      1,462        100
8      1,355        34
9      1,073        28
10     531          11
11     406          1
12     282          1
13     209          0
====== ============ =============

Lower placement density spread the delta E term tables, and the capacity
adjustments kept global routes off the crowded met1 and met2 tracks, so
the router no longer fought over one cluster of pins.

6 Final report and post-route repair
====================================

Fill, the final report and the GDS took 12 minutes. The flow's final
report, which reads one SPEF from the platform's rules for both corners,
gave the figures below.

.. code-block:: text

   finish report_wns     wns max -0.68
   finish report_tns     tns max -6.33
   setup violation count 35
   hold violation count  0
   max slew violation count 1147
   max cap violation count  47

The post-route repair (``make eco``) then started on the finished database.
It extracts both corners with sign-off's rules (max at ss, min at ff),
which read worse than the flow's report. Its log gives the rounds below.

======================= ========== ========== ========== =========== =========== ======= =====
Point                   WNS (ns)   TNS (ns)   Endpoints  Hold ss     Hold ff     Slew    Cap
======================= ========== ========== ========== =========== =========== ======= =====
Routed, extracted       -0.933     -21.8      116        +0.390      +0.066      1,388   53
After repair_design     -0.270     -0.8       10         +0.277      +0.032      10      0
After setup repair      +0.013     0.0        0          +0.277      +0.032      10      0
After hold repair       +0.013     0.0        0          +0.475      +0.150      10      0
======================= ========== ========== ========== =========== =========== ======= =====

The three repair rows rest on the library's wire load for the 2,305 nets
whose wires were removed before repair, so they are the repair's own
estimate, not an extracted figure. 2,632 nets changed and were routed
again.

7 Project checks on the routed database
=======================================

The project's own checks ran on the base variant's routed database, before
the post-route repair. The table gives their results.

=============== ========= =====================================================
Check           Result    Figure
=============== ========= =====================================================
scan-shift      PASS      8 chains, 16,400 scan flops
xcheck (RTL)    PASS      no unknown control output after reset
xcheck (final)  PASS      same, on the routed netlist
clock-report    FAIL      clk_px register skew 0.963 ns, insertion 5.170 ns, ss
rc-correlation  FAIL      208 of 500 paths outside the bounds at ss
stage-margins   PASS      every stage less its margin at or below -0.933 ns
=============== ========= =====================================================

The placement estimate reads 20 to 39% less wire capacitance than the
extraction with the max rules on the worst paths (for example 338 fF
against 220 fF on ``flush_label[3]`` to ``flush_more``), and up to 13% less
delay on the worst ones. The estimate's wire RC needs calibrating against
this extraction. Routed clock wires also widened the register skew from
0.596 ns (estimate) to 0.963 ns.

8 Post-route repair, first run
==============================

The first run of ``make eco`` on the finished database repaired and
routed for 2.5 hours and then wrote nothing. Repair and the first
detailed route left no routing violation, and two antenna rounds took the
antenna count from 721 nets to 64 and then 18. The placement check after
fill then stopped the session.

.. code-block:: text

   [INFO DPL-0001] Placed 410480 filler instances.
   [WARNING DPL-0011] Padding check failed (4).
    u_reset_rec/stage_1_reg$_DFF_PN0__107
   [ERROR DPL-0033] detailed placement checks failed.

The session had set the legalization padding of detailed placement, and
the check holds the abutting fillers to it. The stock flow places fillers
in a session without padding. The repair now writes its routed database
before fill (``6_eco_unfilled.odb``), and fill, the placement check and
extraction run in a session of their own (``flow/lib/route_fill.tcl``,
commit bea682e). The new fill session passed its placement check on a copy
of the base variant's routed, unfilled database. The second run of the
repair started at once on the same inputs. It saved its routed database
after 2 hours 40 minutes, with no routing violation and 18 antenna nets
left after two rounds, and its fill session then extracted it.

.. code-block:: text

   [INFO FLW-0921] repaired and routed    setup WNS -5.661 ns TNS -33.9 ns 136 endpoints, hold slow 0.445, fast 0.084 ns, 882 slew 8 capacitance

The repair made setup worse. Its worst path ends at
``u_ingress/tolerance_write`` through ``u_ingress/wire27814``, a
``buf_1`` that repair_design added to drive 23 loads, which routed at
0.289 pF with a 5.28 ns edge. The session had read extracted parasitics,
and nets that repair creates get none from them, so repair judged every
new buffer on the library's wire load, and its own estimate of +0.013 ns
did not hold. The repair must estimate its new and changed nets from
their global routes before the next run. The repaired variant is not
judged by sign-off.

9 Sign-off of the routed database before repair
===============================================

With the repair not finished, ``signoff run signoff/dsu.toml -D
variant=base --record -j 8`` judged the base variant's finished database,
its GDS and its synthesized netlist, before post-route repair. The run took
98 minutes on eight jobs. DRC took 89 of them beside the other checks, and
the faults ran last. It wrote
``runs/signoff.csv``. The verdict was ``SIGNOFF FAIL``. The table gives it
by check. A check marked *stale row* found nothing to fail and failed only
because ``signoff/pending`` still held a row for it from before any routed
database existed. Those rows are removed.

=========== ============ ===================================================
Check       Verdict      Figure
=========== ============ ===================================================
lock        PASS         2 of 2
design      PASS         14 of 14
size        PASS         2 of 2
bench       PASS         14 of 14
coverage    PASS         3 of 3
mutants     PASS         2 of 2
gatesim     stale row    20 of 21
equiv       stale row    6 of 7, scan_en held at 0
rtl         stale row    7 of 8
structure   stale row    6 of 7
crossings   stale row    6 of 7
placement   stale row    4 of 5
macros      stale row    11 of 12
grid        stale row    7 of 8
routing     stale row    6 of 7
power       stale row    229 mW at tt on the workload (macros 95.5, clock 49.5)
ir          stale row    VSS 0.246%, VDD 0.186% (3% limit)
drc         stale row    0 violations, 236 rules, density not checked
lvs         stale row    573,926 instances, 108,872 nets, no open or short
corners     stale row    12 of 13
parasitics  stale row    3 of 4
sdc         stale row    23 of 24
constrained stale row    19 of 20
exceptions  stale row    3 of 4
goals       stale row    3 of 4
record      stale row    16 figures written
antenna     open         751 nets, worst ratio 1,816 against 400
slack       open         setup at ss -0.935 ns, 116 of 40,914 endpoints;
                         hold +0.069 ns
clocks      open         19 clk_rec pins over 150 ps clock slew at tt
                         (521 ps at u_reset_rec)
electrical  open         1,391 slew and 53 capacitance pins at ss
faults      open         6 of 9, then 7 of 9; see below
frozen,     N/A          nothing frozen, no rebuilt view, no hardened block
rebuilt,
levels
=========== ============ ===================================================

Sign-off's slack equals the repair's own extraction of the same database
(-0.935 against -0.933 ns), so the repair's per-corner extraction stands
for sign-off's. The clk_rec slew comes from the reset synchronizer that
stands 1.2 mm from the other clk_rec registers (``runs/clock_trial.rst``).
Every open item is one that the post-route repair or the next pass's
placement addresses.

Three faults could not be shown. ``clock_off_tree`` and ``rc_estimate``
need the clock report and RC correlation to pass on the design first.
``routed_slow`` failed its clean run because the fault's copy of the
project lacked ``1_synth.odb``, which the stage-margin check reads, and
not because of the margins, which passed (placement -4.868, clock -3.450
and global route -1.787 ns after their margins, against -0.933 ns routed).
The synthesis database is now among the fault's needs in
``signoff/dsu.toml`` (commit d489c2c). A run of the faults alone on the
same database (``signoff run --only faults -j 4``, 26 minutes) then showed
``routed_slow`` failing the stage-margin check, 7 of 9 faults in all.

10 Post-route repair, third run
===============================

The third run of the repair (commit faeb7b8) read the same base
database. The resizer estimates each net that it adds or changes from its
parasitics source, and the second run had set none. A trial showed that
the global-route source cannot serve on a routed database: it gave every
routed net no wire capacitance (``u_blob_store/hit_write`` 0.0674 pF
extracted, 0.0000 estimated), and repair_design stopped at once on
RSZ-0074, since routed nets have no global route. The repair therefore
sets the placement estimate (the calibrated per-corner wire RC on Steiner
trees) as its source and reads the extracted SPEF again over it. The
figures after that read equal the extraction's (-0.933 ns), so every
unchanged net kept its extracted values.

The table gives the repair's own figures at each step, and the figures of
the extraction after routing, antenna rounds and fill.

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Routed, extracted         -0.933    -21.8    116       0.390/0.066  1,388   53
After repair_design       -0.631    -9.9     74        0.390/0.066  21      1
After setup repair        -0.201    -0.5     6         0.390/0.066  21      1
After hold repair         -0.201    -0.5     6         0.497/0.150  21      1
Routed again, extracted   -0.666    -4.0     29        0.492/0.128  204     1
========================= ========= ======== ========= ============ ======= =====

Repair added 67 buffers in repair_design, 45 in setup repair and 136
hold buffers, and resized 398 cells. 3,469 nets changed, and 2,437 of
them lost their wires. The first detailed route stopped once on a pin
without access point (DRT-1231 at
``u_tolerance/line[67]$_DFF_PN0_/RESET_B``) and ran through on its second
attempt in 25 minutes. Its own violation report listed 4,261 violations
at the end, nearly all shorts between signal nets, and both antenna
rounds ended at the same 4,261; an earlier version of this record said
that the route had ended with no violation, which was wrong (section 11).
The antenna rounds took
1,154 violations found by the router's check (700 nets) to 59 nets and
then 17, at 64 and 28 minutes of detailed routing. Against the second
run, the placement estimate kept the repair from judging new buffers as
free, and setup at ss improved by 0.27 ns, but the estimate still reads
0.47 ns short of the extraction on the worst path. A second repair round
on this database, with its own extraction, is the next step.

The session then stopped with an error after it had written its routed
database. The script had been edited while the session ran, and OpenROAD
reads its script as it goes, so the session read the longer file's last
lines past the end of the one it had started with. The database and its
SDC were complete (written after the last antenna check), and fill, the
final report and GDS ran from them. Flow scripts are not to be edited
while a run reads them.

11 Post-route repair, fourth run
================================

The fourth run of the repair (commits 5b5e110 and 85bdd35, started by
``make signoff``) read the same base database. It repairs antennas once
on the routed wires before timing repair, and puts a ``buf_4`` beside
each SRAM input whose net broke the antenna rule there, because diodes
had left 17 such nets in the third run. The first try stopped at the
placement check after legalization (DPL-0033, padding, four cells beside
two SRAMs and a register): the diodes had been placed by the antenna
repair without the legalization padding, after the snapshot of unchanged
cells, so they were locked. The snapshot now comes before the antenna
repair, and a failed placement check repeats legalization once with
every cell free.

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Routed, extracted         -0.933    -21.8    116       0.390/0.066  1,388   53
After repair_design       -0.631    -9.9     74        0.390/0.066  17      1
After setup repair        -0.201    -0.6     7         0.390/0.066  17      1
After hold repair         -0.201    -0.6     7         0.497/0.150  17      1
Routed again, extracted   -0.706    -3.4     22        0.491/0.141  177     2
========================= ========= ======== ========= ============ ======= =====

The antenna repair on the routed wires added 4,399 diodes and removed
the wires of the nets that took them; 96 SRAM inputs were buffered.
Repair added 65 buffers in repair_design, 46 in setup repair and 25 hold
buffers. 4,405 nets changed. The first detailed route stopped once on
the same pin without access point as before and ran through on its
second attempt in 33 minutes; the router's check then found 101 antenna
nets, and one round (1,305 diodes, 29 minutes of detailed routing) left
11.

Both detailed routes ended with 7,621 violations in the router's own
report: 6,266 shorts and 1,347 spacing violations, nearly all between two
signal nets, on met1 to met4. The third run's routes had ended the same
way with 4,261 (section 10). In each route the router assigned tracks for
the whole design (about 810,000 wires, as in the base run's route), not
only for the nets that had lost their wires, and the count fell only in
the first dozen passes. Why the routes of unchanged nets and the new
routes overlap has not been found. A trial that removed the wires of
every signal net of the repaired database (107,657 nets with guides; 152
nets without guides had no wires) and routed the whole design again from
its guides on 4 threads reached 43,462 violations after its first pass,
against 41,359 in the base run's route, and was cut off with the machine
(section 12) before it ended. It gave no result.

12 Sign-off run of the fourth run, cut off
==========================================

``make signoff`` started at the content of commit 85bdd35 reused the base
stages, built the repair variant (final database and GDS) and started
``signoff run`` on it with 10 jobs. The machine it ran on was shut down
about 75 minutes into the sign-off run, and every build result was lost
with it. Until then the log showed PASS for lock, design, size, bench,
structure, crossings, equiv, mutants, gatesim, placement, grid, power,
macros, coverage, parasitics, corners, ir, exceptions, constrained, sdc,
routing, rtl and lvs. LVS passed although the router's report listed the
shorts of section 11. The checks drc, antenna, slack, electrical, clocks,
faults and goals had given no verdict, so the run has no verdict.

The project's own checks beside it had ended: scan shift, the four-state
runs on RTL and netlist and the stage margins passed (synthesis -84.4 ns
on the ideal-clock estimate, placement -1.022 ns, clock tree -0.254 ns,
global route -1.387 ns against -0.706 ns routed); the clock report failed
(ss ``clk_px`` register skew 0.934 ns, insertion 5.199 ns, macro
insertion 5.126 ns, ``clk_rec`` skew 0.797 ns; ff ``clk_px`` 0.347 ns,
``clk_rec`` 0.367 ns), and RC correlation failed on 83 of 500 paths (81
on wire capacitance, worst 36.3%; 27 on delay, worst 7.3%).
