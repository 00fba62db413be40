.. ===========================================================================
.. closure9.rst
.. Run record: the run of 4915552
.. ===========================================================================

=====================
The run of 4915552
=====================

1 Run
=====

Commit 4915552 carries three changes over the run of c3e3e94 repaired at
cea4d62 (``runs/closure8.rst``), one for each item that layout left past
the figures listed before the delta E repair:

* a8d9d02 and 4915552: four of the delta E unit's twelve table terms
  (``dsu_de_terms`` with ``TABLE`` sc, tw, rs and sqrt) take the sized ABC
  script. Under hierarchical synthesis they are modules of their own, so
  the sized mapping of ``dsu_de2000`` (e642b7a) had left them on the
  default script, whose mapper counts every cell as one level. The
  repaired block of c3e3e94 failed setup at ss only in the sc and tw
  tables.
* 66f9b5b: the signal wire estimate takes a capacitance factor of 1.13 in
  place of 1.09, refitted on the 500 worst setup paths of the repaired
  block of c3e3e94, on which the old factor read wire capacitance 3.3%
  low on average and the labeler's 12% low.
* 142ce5e: the leaves that the tree step adds below a clock gate group its
  registers within 100 um in y as well as in x. Groups cut in x alone
  left the ``u_config`` shadow registers on leaves that spanned the rows,
  with register clock edges up to 201 ps at tt against sign-off's 150.

The run started from an empty build with ``make signoff`` in a checkout
of 4915552 at 15:25 UTC on 2026-12-27 and reached its first sign-off at
18:25. That sign-off failed the structure check on a dummy load that the
tree step had left without a driver (section 6). The same checkout, moved
to commit 2d23ed0, which adds a stage after the last repair round that
removes it, ran ``make signoff`` again: the stage, the final report, GDS,
sign-off, the project's checks and the hand-off views. Every earlier stage
was taken from the first pass unchanged.

2 Synthesis
===========

``scripts/synth_paths.tcl`` timed the delta E unit of each synthesized
netlist at ss with ideal clocks and pin loads only. The table gives the
worst table path, the block's cells and the starting utilization of the
frozen core as ``scripts/check_floorplan.py`` counts it.

============================== ============ ========= ============= =============
Mapping of the table terms     Worst table  Slack     Cells         Utilization
============================== ============ ========= ============= =============
Default script (c3e3e94)       ``u_tw``     -0.042    117,293       46.81%
Sized script, all twelve       ``u_sc``     +4.439    124,801       47.1%
Sized script, four (4915552)   ``u_q``      +1.103    120,459       46.93%
============================== ============ ========= ============= =============

With all twelve tables on the sized script, CI's floorplan check failed
on the starting utilization (47.1% against 46% within one point), so only
the four tables with about 1 ns or less of slack after synthesis take it.
The outline stays frozen. On the sized script the sc table's multiply and
sum arrive at 7.4 ns, where the tw table's arrived at 11.8 ns on the
default one.

3 Placement and tree step
=========================

Figures from the flow's own reports at ss, on the placement estimate.

==================== ============ ============ ==========================
Stage                c3e3e94      4915552      Note
==================== ============ ============ ==========================
Detailed placement   -1.25        -1.29        WNS (ns); TNS -19.2 and -32.5 ns
Tree step            -0.503       -0.042       WNS (ns) after the hook's repair
Global route         none         none         overflows after the extra iterations
Global route WNS     -1.47        -0.47        TNS -26.75 and -3.10 ns
==================== ============ ============ ==========================

The worst placed path of 4915552 runs from ``u_de2000/u_g/value[13]`` to
``front[0].stage9_scaled_high[15]`` (-1.29 ns), inside the delta E unit's
own logic; no table path is among the worst. The placed figures rest on
the higher wire estimate, so they do not compare directly with those of
c3e3e94. After the tree step's repair one endpoint failed,
``u_ingress/tolerance_write`` (-0.042 ns), where c3e3e94 left -0.503 ns.

The gate leaf step gave the configuration unit's 17 gated nets 61 leaves
(FLW 968), and the tree step ended with its worst register clock edge at
0.200 ns at ss on the estimate and none over 0.20 ns (FLW 985). An
OpenSTA session on ``4_cts.odb`` at tt with the estimate read a worst
register clock edge of 0.124 ns, on a ``clkbuf_4`` leaf of the delta E
unit, with no ``u_config`` register among the 30 worst.

The latest ``clk_px`` register lay at 3.841 ns before the balance
(FLW 956; 3.880 ns in c3e3e94), and the ungated registers at 3.643 to
3.841 ns after it (FLW 915), on the estimate.

4 Routed block before repair
============================

Detailed routing took 26 minutes with 14 threads and ended with no
violation after 18 iterations (71.8 minutes and 15 iterations for
c3e3e94). The flow's final report of the unrepaired block, on its own
extraction at ss, reads:

============================== ============ ============
Figure                         c3e3e94      4915552
============================== ============ ============
Setup WNS (ns)                 -1.52        -0.38
Setup TNS (ns)                 -19.51       -1.30
Failing endpoints              \-           7
Hold at ss (ns)                +0.085       +0.083
Slew violators                 1,408        767
============================== ============ ============

The project's checks on this unrepaired block (``6_final.odb`` of the base
variant), each on its own extraction:

* ``scan-shift``, ``xcheck`` (RTL and netlist) and ``stage-margins``
  pass; the stage margins hold against the routed -0.542 ns (placement
  -1.287, tree -0.124, global route -0.635 ns).
* ``clock-report``: FAIL at ss, ``clk_px`` registers 3.603 to 3.938 ns,
  skew 0.335 ns against 0.30 and insertion 3.938 ns within 4.0; macros
  within 0.230 ns of the register mean; ``clk_rec`` 0.051 ns; at ff
  ``clk_px`` 0.125 ns. The unrepaired block of c3e3e94 read 0.405 and
  4.039 ns.
* ``rc-correlation``: FAIL, 251 of 500 paths outside the bounds at ss (74
  over 10% on wire capacitance, worst 49.2%; 232 over 3% on delay, worst
  39.0%), against 163 (102 and 154) on the unrepaired block of c3e3e94.
  The estimate reads wire capacitance 6.0% low and delay 2.2% low on the
  median path. 159 of the 500 paths start at the labeler's
  ``operation_in_current`` and 156 of them miss on delay (3.4% low on
  average); the 42 ``free_map`` paths read 12.8% low on capacitance, and
  the 17 paths from ``px_in_data`` 22.5% high.
* ``sram-pin-slew``: FAIL, 48 of 466 SRAM inputs over 0.5 ns at ss (worst
  ``u_table_scan_1/u_macro/csb0`` 0.824 ns), none at tt (worst 0.486 ns).

5 Repair
========

The post-route repair (``make eco``, three rounds) started at 17:16 UTC on
the routed block and wrote the repaired block at 18:24. Each line is the
repair's own figure at ss and ff, on the extraction of the route that the
round starts from and then on the estimate over it. The slew and
capacitance counts are the timer's, at the SDC's and Liberty's limits.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 1, routed              -0.542    -3.9     19        0.362/0.087  894     39
Round 1, repair_design       -0.532    -3.4     17        0.362/0.087  1       0
Round 1, setup repair        +0.006    0.0      0         0.362/0.087  1       0
Round 1, hold repair         +0.006    0.0      0         0.531/0.150  1       0
Round 2, routed              -0.103    -0.2     3         0.518/0.143  56      0
Round 2, setup repair        +0.009    0.0      0         0.518/0.143  55      0
Round 2, hold repair         +0.009    0.0      0         0.569/0.150  55      0
Round 3, routed              +0.009    0.0      0         0.569/0.143  75      1
Round 3, repair_design       +0.009    0.0      0         0.569/0.143  55      0
Round 3, skew repair         +0.009    0.0      0         0.569/0.143  55      0
Repaired block (after fill)  +0.009    0.0      0         0.569/0.144  56      0
============================ ========= ======== ========= ============ ======= =====

Round 1 changed 2,806 nets (3,326 in c3e3e94), round 2 212 and round 3
22. The global route of each round's changed nets ended with no overflow,
and each round's detailed route with no violation at its first attempt:
9.5, 5.0 and 4.6 minutes. Round 1 buffered 18 SRAM inputs for the antenna
rule and needed two antenna rounds, round 2 one, round 3 none.

The skew step of round 3 read the ``clk_px`` registers at 3.620 to
3.962 ns (spread 0.342 ns) and kept four changes, one leaf a size down
and three a size up, which left 3.621 to 3.953 ns (0.332 ns). A second
leaf a size down was undone on its register clock edge (0.223 ns against
0.20), and a fourth leaf a size up on the spread.

6 Sign-off
==========

The first ``make signoff`` ran sign-off on the repaired block
(``signoff run signoff/dsu.toml -D variant=eco --record -j 10``) from
18:25 to 19:06 UTC at 4915552, with the pending rows of e751dfe. Its
verdict was SIGNOFF FAIL with 25 checks passed, structure, slack and
clocks failed, and electrical and faults open. Slack and clocks failed
only on their pending rows of the run of c3e3e94, under which nothing
fails any more::

    fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row dsu:slack:setup/func/ss_100C_1v60: remove the row
    fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row dsu:clocks:slew/func/tt_025C_1v80: remove the row

Structure failed on one dummy load of the tree builder, ``clkload171``
(``clkinv_4``), whose input no net drives::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clkload171.A

It lies in the read data strip of ``u_table_ref_0`` at (696.9, 46.2) um,
and on the tree step's database it is the only one of 1,882 dummy loads
without a net. The strip step moves every strip sink of a leaf outside
the strip to a new strip leaf and removes the emptied leaf with its net,
and it counts no dummy load as a sink, so a dummy load on that net keeps
its input with no driver. That reading comes from the script and the
load's place; the step was not run again to show it. Commit 2d23ed0
adds a stage after the third repair round (``route_eco_dummies.tcl``)
that removes every buffer or inverter whose signal pins have no net and
fills its sites. On this block it removed ``clkload171`` and placed three
filler cells, with no wire changed. Commit ac797e7 removes such dummy
loads with their leaf in the strip step itself, for the next layout.

The second ``make signoff``, at 2d23ed0 with the pending rows of that
commit, ran the stage, the final report, GDS and sign-off from 19:15 UTC
to 19:56.
Its verdict was SIGNOFF OPEN, with 28 checks passed and electrical and
faults open, each only on items under a pending row. DRC took 33 minutes
and the whole sign-off 41 minutes.

============ ======== ==================================================
Check        Result   Items
============ ======== ==================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     15 of 15 (1,000 pixels per kcycle, 38 cycles)
coverage     pass     3 of 3 (95.51% lines, 94.46% branches)
mutants      pass     2 of 2 (29 of 30, 17 of 20 in control)
gatesim      pass     22 of 22
size         pass     2 of 2 (114,730 cells, buffers and ties aside)
equiv        pass     6 of 6
rtl          pass     7 of 7
structure    pass     6 of 6
crossings    pass     6 of 6
placement    pass     4 of 4
macros       pass     11 of 11
grid         pass     7 of 7
routing      pass     6 of 6
antenna      pass     no net breaks the rule
power        pass     4 of 4 (227.8 mW)
ir           pass     VSS 0.246%, VDD 0.185%, at the block's 0.5% share
drc          pass     3 of 3
lvs          pass     11 of 11
corners      pass     12 of 12
parasitics   pass     3 of 3
slack        pass     42 of 42, setup at ss +0.008 ns
clocks       pass     16 of 16
electrical   open     17 of 19, slew at ss on 55 pins in both modes
sdc          pass     23 of 23
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     4 of 4
faults       open     7 of 9
record       n/a      16 figures written to ``runs/signoff.csv``
============ ======== ==================================================

Setup is met at every corner in both modes. The worst path at ss runs in
the blob store, from ``u_blob_store/hit_history2`` to ``acc_sum[14]``, at
+0.008 ns; no delta E table path is among the worst. Hold is met at every
corner in both modes, worst +0.146 ns at ff. Every register clock pin is
within 150 ps at tt.

Slew at ss fails in both modes on 55 pins, all on six nets of
``u_tetra_scan`` that carry antenna diodes of the global route's repair:
the nets to ``place23293``, ``place23296`` and ``place23298`` and the scan
hops ``bank1_node[13]`` to ``[14]``, ``[15]`` to ``[16]`` and ``[18]`` to
``[19]``. 46 of the 55 pins are the diodes (``ANTENNA_*_kept``). No pin is
over at tt or ff, and no capacitance pin at any corner::

    fail slew/func/ss_100C_1v60: 55 pins over; worst ANTENNA_2956_kept/DIODE 1.166 ns (at most 1), u_tetra_scan/place23293/A 1.166 ns (at most 1)

The ``rtl`` check passed with a note that 557 of its 50,165 compare points
rest on 20,000 random cycles, not on a proof
(``u_de2000.front[0].stage9_scaled_high[10]`` and others).

The faults ``clock_off_tree`` and ``rc_estimate`` stay open, because the
clock report and RC correlation fail on this block without them
(section 7).

7 Project checks
================

``make checks`` on the repaired block (``eco`` variant), run by
``make signoff`` beside sign-off, each check on its own extraction:

* ``scan-shift``, ``xcheck`` (RTL and netlist) and ``stage-margins``
  pass; the stage margins hold against the routed +0.009 ns.
* ``clock-report``: FAIL at ss, ``clk_px`` registers 3.621 to 3.950 ns,
  skew 0.329 ns against 0.30 and insertion 3.950 ns within 4.0; macros
  within 0.240 ns of the register mean; ``clk_rec`` 0.047 ns; at ff
  ``clk_px`` 0.129 ns.
* ``rc-correlation``: FAIL, 204 of 500 paths outside the bounds at ss: 47
  over 10% on wire capacitance (worst 34.5%) and 168 over 3% on delay
  (worst 9.2%). The estimate reads wire capacitance 5.0% low and delay
  1.6% low on the median path. The 500 paths reach 1.093 ns of slack.
  160 of them start at the labeler's ``operation_in_current`` and end at
  the enables of its waiting entries, and 142 of them miss on delay,
  3.2% low on average with capacitance 5.4% low.
* ``sram-pin-slew``: FAIL at ss, 1 of 466 SRAM inputs over 0.5 ns,
  ``u_table_ref_0/u_macro/addr1[1]`` at 0.552 ns; none at tt (worst
  0.339 ns) or ff.

``make handoff``, run by ``make signoff`` after sign-off, wrote the 12
hand-off views of this block and passed its 11 read-back sessions; the
manifest names 2d23ed0 as dirty, since sign-off's ``--record`` had
written ``runs/signoff.csv`` in the checkout. ``make signoff`` ended with
make's error status, as it does while sign-off does not pass.

8 Against the figures listed before
===================================

The figures that the project listed for the repair of d527269 on the
base stages of 6042b10 (``runs/closure5.rst``), the run of c3e3e94
repaired at cea4d62 (``runs/closure8.rst``) and this block:

==================================== ========== ================ ================ ================
Item                                 Target     d527269          c3e3e94          This block
==================================== ========== ================ ================ ================
Setup at ss, func: WNS (ns)          0          -0.160           -0.441           +0.008
Setup at ss, func: endpoints         0          15               8                0
Register clock edge at tt            150 ps     met              50 pins, 201 ps  met
RC correlation (paths outside)       0 of 500   104              114              204
Slew at ss, func (pins over 1 ns)    0          67               25               55
Slew at tt and ff, func              0          1 each           0                0
Capacitance at ss and tt, func       0          1 and 0          0 and 0          0 and 0
clk_px register skew at ss (ns)      0.30       0.392            0.348            0.329
clk_px insertion at ss (ns)          4.0        4.069            3.996            3.950
SRAM inputs over 0.5 ns at ss        0          1 (0.567 ns)     3 (0.510 ns)     1 (0.552 ns)
==================================== ========== ================ ================ ================

Setup at ss and the register clock edge at tt meet their targets. Slew,
capacitance, clock skew, insertion and the SRAM inputs stay within the
figures listed before. RC correlation is past them (section 9).

9 Wire estimate against this block
==================================

The RC correlation check was run again on the repaired block and on the
unrepaired one (``base/6_final.odb``), each with the check's own SPEF of
that block, with the signal wire factor of the estimate changed in a copy
of the kit's ``layer_rc.tcl``. The 500 paths are the same in every row of
a column. The table gives the paths outside the bounds.

============== ================ ==================
Factor         Repaired block   Unrepaired block
============== ================ ==================
1.09           279              \-
1.13 (run)     204              251
1.15           29               90
1.16           31               73
1.17           39               70
1.19           71               \-
1.21           125              \-
============== ================ ==================

The 160 paths from the labeler's ``operation_in_current`` read 3.2% low
on delay on average with the run's factor, just past the 3% bound, so a
small change of the factor moves most of them. Above 1.17 the delta E table paths and the pixel
input ports go past 10% high on capacitance. The factor of 1.13 was fitted
on the repaired block of c3e3e94, whose 500 worst paths were led by the
delta E tables that this run no longer fails. A factor of 1.16 reads both
blocks of this run best. It is a fit on this run and changes the estimate
that placement, the tree step and the repair time on, so it holds only
for a layout built with it.

10 What was not done
====================

* The 55 slew pins at ss were listed from sign-off's report; no repair of
  their nets was tried.
* The skew step's target of 0.27 ns was not reached; no other way to
  delay the earliest branches was tried.
* The wire factor of section 9 was tried on this run's routed blocks only,
  not in a layout.
