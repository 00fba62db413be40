.. ===========================================================================
.. closure7.rst
.. Run record: repair and sign-off of the run of 3ee7a5d
.. ===========================================================================

=============================================
Repair and sign-off of the run of 3ee7a5d
=============================================

1 Run
=====

The base stages of this layout are those of ``runs/closure6.rst``: commit
3ee7a5d, with the delta E stage 26 change, routed with no violation. Its
post-route repair had stopped at the session limit in round 1, after the
round's detailed route had reached no violation. The repair went on in
the same checkout and build folder on 2026-12-26, moved on to commit
5b571f9. That commit saves each round's whole route as a stage and runs
the antenna rounds from it in a session of their own
(``route_eco_antenna.tcl``), so that a stop in them costs no routing.
Every other flow input equals that of 3ee7a5d with ``route_eco.tcl`` of
96185b9 (the tree's wire rules taken off in the repair session), which is
what round 1 ran with.

``make signoff`` was started at 11:02 UTC with make told to take round 1's
whole route as up to date (``-o``). The option does not reach the make
that builds the repair variant, so round 1's routing ran again from its
repaired database, and the new recipe removed the saved route first. The
first attempt stopped after 7 minutes on the same pin as before (DRT-1231
on ``u_labeler/map_entry[55].valid_previous_bit`` RESET_B), and the second
reached no violation in 30 minutes. The antenna session, round 2, the
flow's final report and GDS followed without a stop, and sign-off and the
project's checks ran on the repaired block from 13:16 UTC. From 12:20 UTC
the next layout's base stages ran beside it (section 7), so times after
that are not comparable with earlier runs.

2 Repair rounds
===============

Each line is the repair's own figure at ss and ff, on the extraction of
the route that the round starts from and then on the estimate over it.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 1, routed              -5.971    -177.5   213       0.388/0.065  1908    62
Round 1, repair_design       -2.547    -33.1    138       0.388/0.065  20      0
Round 1, setup and hold      -2.126    -4.2     12        0.570/0.150  20      0
Round 2, routed              -3.943    -18.7    47        0.569/0.140  28      0
Round 2, repair_design       -3.926    -17.8    45        0.569/0.140  17      0
Round 2, setup and hold      -2.211    -7.7     40        0.569/0.150  17      0
Round 2, filled and routed   -2.836    -24.4    110       0.567/0.149  132     8
============================ ========= ======== ========= ============ ======= =====

Round 1 changed 3,891 nets. Its antenna session found 34 nets over the
rule on the whole route and needed two rounds (190 and 55 diodes, 16.5
and 12.1 minutes of detailed routing) to reach none. Round 2 changed 657
nets and routed them with no violation at the first attempt in 13
minutes. Its antenna session found 5 nets over the rule and mended them
in one round (14 diodes). The flow's final
report of the repaired block reads -2.67 ns (TNS -13.33 ns).

Each round's routed figures are worse than its estimate. Round 2 began
at -3.943 ns on ``u_de2000/u_tw/table_d[4]``, which its setup repair
mended, and ended with 132 slew pins after routing, against 17 on its
estimate. The worst of them are labeler nets that the round touched
(``u_labeler/_46109_/Y`` at 3.73 ns in the final report). The last
repair comes before the last route and the antenna diodes, and no step
after them repairs slew.

3 Worst path
============

From round 1 on, the worst endpoint is ``u_de2000/stage16_mean_base[21]``,
which no round improved. Its data path is a ripple of 12 ``maj3_4``
cells at about 0.69 ns each, from the CORDIC hue through the stage 16
hue difference and its half-turn compare. Sizing cannot shorten it. The
cause lies in synthesis (``runs/synth_paths.rst``): ABC's delay mapper
counts each cell as one level and built the subtract as a ripple of slow
cells, and the RTL of the earlier layouts had the same chain, three
cells shorter. Commit e642b7a maps the delta E unit with the sized
script, which takes the path from 12.66 to 5.77 ns at synthesis. That
change is in no routed layout yet.

4 Sign-off of the repaired block
================================

``make signoff`` ran sign-off on the repaired block (``signoff run
signoff/dsu.toml -D variant=eco --record -j 10``) from 13:16 to 14:42
UTC, with the configuration and pending rows of 5b571f9, beside the
project's checks. Its verdict was SIGNOFF FAIL, with 27 checks passed,
electrical failed, and slack and faults open. The next table gives each
check.

============ ======== ==================================================
Check        Result   Items
============ ======== ==================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     15 of 15
coverage     pass     3 of 3
mutants      pass     2 of 2
gatesim      pass     22 of 22
size         pass     2 of 2 (95,571 cells, buffers and ties aside)
equiv        pass     6 of 6
rtl          pass     7 of 7
structure    pass     6 of 6
crossings    pass     6 of 6
placement    pass     4 of 4
macros       pass     11 of 11
grid         pass     7 of 7
routing      pass     6 of 6
antenna      pass     no net breaks the rule
power        pass     4 of 4 (225.9 mW)
ir           pass     VSS 0.246%, VDD 0.185%, at the block's 0.5% share
drc          pass     3 of 3
lvs          pass     11 of 11
corners      pass     12 of 12
parasitics   pass     3 of 3
slack        open     41 of 42, setup at ss -2.837 ns on 114 endpoints
clocks       pass     16 of 16
electrical   fail     9 of 19
sdc          pass     23 of 23
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     4 of 4
faults       open     7 of 9
record       n/a      16 figures written to ``runs/signoff.csv``
============ ======== ==================================================

No net breaks an antenna rule, and the fault ``routed_slow`` is shown,
since the stage margins pass without it on this block. Hold is met at
every corner in both modes, worst +0.149 ns at ff. Setup fails only at ss
in ``func`` mode::

    fail setup/func/ss_100C_1v60: -2.8371 ns (at least 0), u_de2000/front[1].u_cordic/hue[1]$_SDFF_PP0_/Q
         to u_de2000/stage16_mean_base[21]$_DFF_P_/D; 114 of 40961 endpoints miss, by 24.69 ns in all

Electrical fails on ten items. Slew at each corner and capacitance at ss
in ``func`` mode have pending rows. Capacitance at tt and the five
``shift`` items, which repeat the same pins, have none, so the verdict is
FAIL::

    fail slew/func/ss_100C_1v60: 131 pins over; worst u_labeler/_46111_/B 4.055 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 8 pins over; worst u_labeler/_46109_/Y 133.9 fF (at most 47.62)
    fail capacitance/func/tt_025C_1v80: 3 pins over; worst u_labeler/_46109_/Y 119.8 fF (at most 80.58)

The worst pins sit on nets that round 2 resized or moved and routed again.
The net from ``u_labeler/_46109_`` to ``_46111_`` spans 47 um and had
about 80 um of wire after round 1 and about 600 um after round 2, and
round 2's global route of the changed nets ended its 50 extra iterations
with 11 overflows. No step after the last route repairs slew or
capacitance, so those detours stay. The port ``scan_out[6]`` reads 2.368
ns at ss, since its buffer sits by its chain end in this layout. The
faults ``clock_off_tree`` and ``rc_estimate`` stay open, because the clock
report and RC correlation fail on this block without them (section 5).

5 Project checks
================

``make checks`` ran beside sign-off on the same database. The next table
gives each check.

================ ======== ==================================================
Check            Result   Figure
================ ======== ==================================================
scan-chains      pass     8 chains, 16,424 scan flops
scan-shift       pass     every chain of the final netlist shifts through
xcheck           pass     RTL and final netlist, no unknown control output
clock-report     fail     ``clk_px`` register skew 0.886 ns, insertion
                          4.380 ns at ss (0.287 ns skew at ff)
rc-correlation   fail     225 of 500 paths at ss outside the bounds
stage-margins    pass     every stage within its margin of -2.836 ns
sram-pin-slew    fail     1 of 466 pins over 0.5 ns at ss,
                          ``u_table_scan_0/u_macro/addr1[1]`` 0.567 ns
================ ======== ==================================================

The repair took the SRAM inputs over 0.5 ns at ss from 50 to one. The
clock report ran by hand on the unrepaired block too, with the same
limits, and read 0.966 ns of register skew and 4.443 ns of insertion at
ss (3.478 to 4.443 ns), so the spread comes from the tree step and not
from the repair. This is the first whole run of the clock depth change
(``runs/clock_depth.rst``), and its skew is more than twice that of the
repair of d527269 (0.392 ns). An OpenSTA session at ss on the check's
own extraction listed the late registers. The 78 over 4.0 ns hang on
nine leaves, eight of them (69 registers) under
``clkbuf_8_179__f_clk_px_regs`` and one under its neighbour
``clkbuf_8_178__f``, and the 16 latest are the labeler's waiting records.
On the path of one of them, that ``clkbuf_8`` drives 0.209 pF of routed
wire and leaves (0.549 ns of slew, 0.538 ns of delay), and the tree
step's balance put a delay buffer ahead of it (``clock_delay_104``,
0.280 ns)::

     9    0.209    0.549    0.538   15.957 ^ clkbuf_8_179__f_clk_px_regs/X (sky130_fd_sc_hd__clkbuf_8)
    10    0.042    0.140    0.504   16.462 ^ clkbuf_leaf_1477_clk_px_regs/X (sky130_fd_sc_hd__clkbuf_8)

The median register sits at 3.708 ns and 99% of them by 3.965 ns, so
one branch, balanced on the estimate, makes most of the skew.
RC correlation fails on more paths than before (104 in the repair of
d527269), with capacitance up to 61.3% over the estimate, which the
detours of round 2 explain in part. It was not read further.

``make handoff`` then wrote the twelve hand-off views of this block and
read each back (11 read-backs passed, every view covered). Each corner's
timing model was written in a session of its own, and their clock
insertion stays apart by corner::

    handoff: read-back model_ss_100C_1v60         PASS 132 pins as the netlist, 198 arcs, insertion clk_px 3.053 to 3.903 ns
    handoff: read-back model_ff_n40C_1v95         PASS 132 pins as the netlist, 198 arcs, insertion clk_px 1.177 to 1.456 ns
    handoff: read-back timing_func_ss_100C_1v60   PASS 0 loaded nets without parasitics (2059 bare drivers), worst setup -2.837 ns

The manifest names commit 5b571f9 as dirty, because sign-off's
``--record`` had written ``runs/signoff.csv`` in the checkout. The views
are those of a block that fails sign-off and are not a release.

6 Trial of a third round
========================

Commit 6944d4a adds a third repair round with ``repair_design`` alone.
It ran as a trial on the signed-off block's round-2 database, with the
Makefile's commands for round 3 started by hand from 15:00 UTC, and took
20 minutes. Sign-off did not run on it. Its figures are the repair's own
at ss and ff.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 3, routed              -2.836    -24.4    110       0.567/0.149  132     8
Round 3, repair_design       -2.767    -23.0    110       0.567/0.149  22      0
Round 3, filled and routed   -2.760    -23.2    111       0.565/0.149  88      1
============================ ========= ======== ========= ============ ======= =====

The round changed 100 nets and routed them with no violation in 11
minutes, with no antenna over the rule. Slew fell from 132 to 88 pins and
capacitance from 8 to 1, but the global route of the changed nets again
ended with overflows (19), in the same two places as in round 2: the
labeler near (3,000, 860) um and the delta E unit's ``u_rs`` near
(1,375, 810) um. The congestion report gives those cells no capacity
left, so a changed net with a pin there can only be routed around::

    violation type: Horizontal congestion
            srcs: net:u_labeler/_16027_
            comment: capacity:0 usage:1 overflow:1
            bbox = (3001.5000, 890.1000) - (3008.4000, 897.0000) on Layer -

The kept wires fill those cells, so a further round of the same kind
moves the detours rather than removing them. Freeing room there, by
removing the wires of the unchanged nets that cross such cells as well,
is the next change to try.

7 Next layout
=============

From 12:19 UTC a whole ``make signoff`` of commit e715280 ran in a
checkout of its own beside this one. Its synthesis maps the delta E unit
with the sized script (``runs/synth_paths.rst``), and each scan output
buffer is placed at its pin. At placement it reads as follows, on the
flow's own reports at ss.

==================== ============ ============ ============================
Stage                3ee7a5d      e715280      Note
==================== ============ ============ ============================
Synthesis, cells     101,157      116,995      16,475 flip-flops in both
Global placement     -1.52        -0.87        WNS (ns)
Placement repair     -2.15        -1.10        TNS -173.7 against -25.8 ns
Detailed placement   -1.97        -1.08        TNS -164.6 against -28.9 ns
==================== ============ ============ ============================

The stage 16 path no longer leads. The worst placed path of e715280 is in
the labeler, from ``flush_pending[22]`` to ``compare_label[1]`` through
20 cells, which the post-route repair has so far mended in each run.

The tree step put the latest ``clk_px`` register at 4.180 ns before its
balance (3.737 ns in the run of 3ee7a5d). Global route took 15.8 minutes
and ended with 16 overflows (11 on met3, 5 on met4), which its report
puts in one place in the labeler near (2,995, 1,063) um. On global-route
parasitics the flow's report reads -33.47 ns (TNS -838.66 ns), from one
labeler net of 0.52 pF::

    1    0.52   27.69   21.49   31.54 ^ u_labeler/_46050_/Y (sky130_fd_sc_hd__o21ai_0)

The run was stopped at 15:55 UTC in the global-route stage's antenna
step, before detailed routing, because its global route had overflows
and such a net. The labeler near x = 3,000 um is also where the repair
rounds of 3ee7a5d found cells with no capacity left (section 6), so the
density of the labeler there is the next thing to read, ahead of the
next detailed route. Where the 0.52 pF net runs was not read.

A first reading of the tree step's database (``4_cts.odb``) in 34.5 um
bins, each cell counted in the bin of its lower left corner, finds the
labeler packed into one column of bins at x = 3,002 um from y = 862 to
1,138 um, at 0.95 to 1.12 of the bin area and about 530 to 640 pins a
bin, against 0.36 and 343 pins over all occupied bins. The bins on
either side of that column read 0.6 to 0.75. No placement blockage lies
there on that database. Why the placer and the labeler spreading step
(``place_spread.tcl``) leave that column so full was not read.

8 What was not done
===================

The paths outside the RC bounds were not read, and the late clock branch
was read on one register's path only. The detoured nets of round 2 were
read for four pins only. The third round ran as a trial and was not
signed off, so the electrical items stay failed on the signed-off block.
Mutant 100 stays undecided.
