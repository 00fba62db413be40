.. ===========================================================================
.. full_signoff.rst
.. Run record: first whole make signoff from an empty build
.. ===========================================================================

======================================
First whole ``make signoff``
======================================

1 Run
=====

The machine of the earlier runs was replaced, and its build folder with
it, so ``make signoff`` started from an empty ``build/`` (RTL of commit e0afd72).
Every stage ran: kit set-up, synthesis,
floorplan, placement, the clock tree with the inverter trunk, global and
detailed routing, the final report and GDS of the base variant, the
post-route repair (variant ``eco``), and then ``signoff run`` on the
repaired block beside the project's own checks. Nothing else ran on the
machine's 15 cores except a CI run on a clean checkout in the first eight
minutes, and the small trials of section 4. The flow's thread counts are
those of the committed settings: 8 for the stages, 14 for detailed
routing.

``make signoff`` took four invocations, each resuming from the saved
stages whose inputs had not changed:

#. At commit 92c4d4c, with the repair script of 605227c (committed while
   the base stages ran): every base stage ran, and the repair stopped in
   setup repair with GRT-0703 (section 4).
#. At commit 4fa2b63: the base stages were up to date; the repair routed
   the whole block and stopped in its antenna round with DRT-0352.
#. At commit c6e23fc: the repair ran through, and sign-off started; its
   equivalence check stopped on a net named as an instance (section 4),
   and the run was stopped.
#. At commit 12ca239: the repair's route was up to date; fill, the final
   report, GDS and sign-off ran.

No input of the base stages changed between the first and the last, and
the repair's route was built by the scripts of the last, so every result
that sign-off judged is what commit 12ca239 builds.

2 Base stages
=============

The base stages are those of the third pass (``runs/third_pass.rst``):
the same settings on the same RTL, and they gave the same figures, now on
one machine and in one run. Times are the flow's own elapsed seconds.
Timing is ``clk_px`` at ss on the flow's estimates.

==================== ========== =====================================================
Stage                Time       Result
==================== ========== =====================================================
Synthesis            1 min      99,198 cells, as in the second and third passes
Floorplan, grid      1 min      core 3,572.36 x 1,784.32 um
Global placement     36 min     (87 min on 8 threads and 67 on 4 on the earlier
                                machine, shared with other runs)
Placement repair     5 min
Detailed placement   2 min
Clock tree           6 min      819 hold buffers, as in the third pass
Global route         9 min      53 overflows (met2 23, met3 20, met4 9, met1 1);
                                871 antenna nets, as in the third pass
Detailed route       21 min     no violation after 13 passes (14 threads)
Final report         4 min      WNS -0.55 ns, TNS -4.58 ns on the flow's own
                                extraction, as in the third pass
==================== ========== =====================================================

Detailed routing violations after each pass: 41,069, 15,203, 13,038,
1,995, 459, 240, 157, 99, 64, 23, 2, 2, 0.

3 Post-route repair
===================

The repair (``flow/lib/route_eco.tcl``) read the base variant's final
database. Its own figures, from its extraction (max rules at ss, min at
ff) and then its placement estimate with that extraction read over it:

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Routed, extracted         -0.748    -8.7     37        0.346/0.082  1,401   47
After repair_design       -0.748    -6.9     33        0.346/0.082  28      1
After setup repair        -0.378    -2.9     16        0.346/0.082  37      1
After hold repair         -0.378    -2.9     16        0.425/0.150  37      1
Routed again, extracted   -0.692    -6.1     25        0.396/0.124  365     14
========================= ========= ======== ========= ============ ======= =====

SRAM inputs whose nets broke the antenna rule on the routed database got
98 buffers beside the macros. 110,544 cells were unchanged and stayed
locked in legalization, and 4,527 nets changed. Every signal net (108,250)
then lost its wires; global routing with the base run's arguments left 45
overflows, and detailed routing started from 41,379 violations after its
first pass (base run 41,069). It reached no violation after 12 passes in
20 minutes on 14 threads:

.. code-block:: text

   41,379  14,644  13,216  2,000  525  264  170  135  60  41  20  0

The router's check then found 280 antenna nets (351 pins). The repair
saved this route (``6_eco_whole_route.odb``) and started one antenna
round: ``repair_antennas -ratio_margin 30`` added 2,239 diodes on 579
nets, and the round's detailed route stopped at once with ``[ERROR
DRT-0352] Input route guides are congested``. The saved route, with its
280 antenna nets, is therefore the result (``FLW-0935``); the cause of
DRT-0352 after the antenna repair has not been found.

The setup repair's gain did not hold after routing: the repair's estimate
read -0.378 ns, the extraction of the new route (fill session, same rules)
-0.692 ns against the base route's -0.748 ns, while slew pins went from
1,401 to 365.

4 Failures on the way and trials
================================

The first repair attempt stopped in setup repair with ``[ERROR GRT-0703]
No segment was found in the routing that connects to the pin position``.
That version unrouted only the nets of failing paths, routed them
globally, and kept the global router in incremental mode during repair;
setup repair then changed a net that still had its detailed wires and so
had no global route. On the second pass's database (runs 3 and 4 of
``runs/second_pass.rst``) the same script had run through, but its routes
beside the kept wires of unchanged nets ended with 4,261 and 7,621
violations in the router's own report.

A trial on the flow's own small design (gcd on sky130hd, 506 nets, clock
tightened so that repair had work) ran the same sequence in three forms:
the repair's sequence as it stood, the same without the first global
route, and the same with every wire removed before detailed routing. The
second stopped with GRT-0703 at once, as on this block; the first and
the third routed with no violation. The small design therefore did not
show the overlap seen on this block. The repair now runs without the
global router (the placement estimate is its parasitics source in any
case), and routes every net again after legalization, globally and in
detail, as the base run did.

A trial of the same sequence on the second pass's database had not been
run; the third pass's block took it first in this run.

5 Sign-off
==========

``signoff run signoff/dsu.toml -D variant=eco --record -j 10`` judged the
repaired block (``6_final.odb``, ``6_final.gds``). Its verdict by check:

=========== ======= ==========================================================
Check       Result  Figure or note
=========== ======= ==========================================================
lock        PASS    limits as locked
frozen      N/A     the configuration freezes nothing
rebuilt     N/A     no rebuilt view listed
design      PASS    14 of 14
size        PASS    2 of 2
bench       PASS    14 of 14
structure   PASS    6 of 6
equiv       PASS    6 of 6, compared with ``scan_en`` = 0
crossings   PASS    6 of 6
grid        PASS    7 of 7
antenna     OPEN    280 nets (``blob_port0_enable`` on met2, ratio 680 against
                    400; ``u_tetra_ref/net27424`` on met4, 3,952 against 2,956)
placement   PASS    4 of 4
gatesim     PASS    20 of 20
mutants     PASS    2 of 2; the four survivors of
                    ``runs/mutant_survivors.rst`` (numbers moved with the RTL)
power       PASS    4 of 4
macros      PASS    11 of 11
coverage    PASS    3 of 3
ir          PASS    2 of 2
parasitics  PASS    3 of 3
electrical  OPEN    9 of 19: 369 slew pins at ss (worst 2.499 ns), 17 at tt;
                    14 capacitance pins at ss, 1 at tt and ff (SRAM output
                    ``u_table_scan_0`` ``dout1[6]``)
slack       OPEN    41 of 42: setup at ss -0.693 ns, 25 of 40,914 endpoints,
                    6.173 ns in all; hold 0.115 ns (ff, shift)
corners     PASS    12 of 12
exceptions  PASS    3 of 3
constrained PASS    19 of 19
clocks      OPEN    14 of 16: clock slew at tt 173.66 ps against 150
                    (``u_config/min_area[0]``), 12 of 16,400 pins
sdc         PASS    23 of 23
routing     PASS    6 of 6
rtl         PASS    7 of 7
lvs         PASS    11 of 11, the SRAMs as black boxes
drc         FAIL    the deck's 236 rules gave no marker, and GDS and database
                    agree; the check failed only on its pending row, which
                    no longer failed and is now removed
levels      N/A     no hardened block
goals       FAIL    1,000 pixels per kcycle, 38 cycles latency, 1,994,837 um2
                    of macros all met; failed only on its stale pending row,
                    now removed
faults      OPEN    7 of 9 caught; clock_off_tree and rc_estimate fail
                    without their faults, since the clock report and RC
                    correlation fail on the design
record      N/A     16 figures written to ``runs/signoff.csv``
=========== ======= ==========================================================

The verdict line:

.. code-block:: text

   SIGNOFF FAIL dsu (not signed off): 23 passed; failed: drc, goals; open: antenna,
   slack, clocks, electrical, faults; not applicable: frozen, rebuilt, levels, record

DRC took 36 minutes of the 60 that the run took on 10 jobs. LVS passed on
the same GDS; the whole route left no router violation.

With the two stale rows removed, ``signoff run -D variant=eco --only
drc,goals`` gave drc PASS (3 of 3, 33 minutes). goals could not be judged
in that run, since its figures come from the bench, size and macros
checks, which ``--only`` left out (ERROR, "this run measured no figure").
A run of ``--only goals,bench,size,macros`` passed the throughput and
latency goals (1,000 pixels per kcycle, 38 cycles) and left the macro-area
goal unjudged for the same reason, since its figure comes from a check it
left out. In the whole run all three goals were met, and the check failed
only on its stale row.

The five worst setup paths at ss all lie in the labeler's flush and
compare label loop:

.. code-block:: text

   -0.6933  u_labeler/flush_label[3]  ->  u_labeler/flush_label[1]
   -0.5547  u_labeler/flush_label[3]  ->  u_labeler/compare_label[3]
   -0.5185  u_labeler/flush_label[3]  ->  u_labeler/compare_label[1]
   -0.4745  u_labeler/flush_label[2]  ->  u_labeler/flush_more
   -0.4540  u_labeler/flush_label[3]  ->  u_labeler/compare_label[0]

Hold at each mode and corner (ns): func ss 0.909, tt 0.511, ff 0.388;
shift ss 0.398, tt 0.207, ff 0.115.

6 The project's own checks
==========================

``make checks VARIANT=eco`` ran beside sign-off:

.. code-block:: text

   scan-chains PASS 8 chains in dsu, 16400 scan flops
   scan-shift PASS 8 chains, each pattern seen after exactly its chain length
   xcheck PASS rtl: no unknown control output over 5774 clk_px and 3609 clk_rec cycles from reset on
   xcheck PASS netlist: no unknown control output over 5774 clk_px and 3609 clk_rec cycles from reset on
   slow   clk_px   register   16271     3.616     3.965     4.667     1.051     0.702     0.300  FAIL
   slow   clk_px   macro         16     3.898     4.091     4.232     0.333     0.267     0.500  FAIL
   slow   clk_rec  register     129     1.927     1.944     1.979     0.052     0.035     0.300  PASS
   fast   clk_px   register   16271     1.398     1.510     1.688     0.290     0.178     0.300  PASS
   fast   clk_px   macro         16     1.496     1.567     1.616     0.119     0.106     0.500  PASS
   fast   clk_rec  register     129     0.737     0.743     0.759     0.022     0.015     0.300  PASS
   clock-report FAIL at slow: clk_px register skew 1.051 ns over 0.300; clk_px register
                insertion delay 4.667 ns over 4.000; clk_px macro insertion delay 4.232 ns over 4.000
   rc-correlation FAIL 88 of 500 paths at slow outside the bounds: 81 over 10% on wire
                capacitance (worst 41.0%), 59 over 3% on delay (worst 19.8%)
   synthesis  1_synth.odb   none            ideal        -84.423     0.000   -84.423    -0.692  PASS
   placement  3_place.odb   placement       ideal         -1.499     3.900    -5.399    -0.692  PASS
   clock      4_cts.odb     placement       propagated    -0.480     3.350    -3.830    -0.692  PASS
   route      5_1_grt.odb   global_routing  propagated    -1.241     0.400    -1.641    -0.692  PASS
   stage-margins PASS every stage less its margin is at or below the routed slack -0.692 ns

The clock columns are corner, clock, sinks, count, earliest, mean and
latest arrival, skew, spread about the mean and the limit (ns).

A session on the same database and slow SPEF (a script outside the
project, run once) sorted the 16,271 ``clk_px`` register clock pins by
late arrival at ss and walked each pin's clock path back to the port:

.. code-block:: text

   arrival (ns)  3.6  3.7   3.8    3.9    4.0    4.1  4.2  4.3  4.4  4.6
   registers       1   14  4,680  8,077  1,816   981  138  119  125  320

95% of the registers arrive within 3.8 to 4.2 ns. The latest 320, at
4.666 ns, are the ``u_tolerance/active_tolerance`` registers behind the
clock gate ``u_tolerance/u_gate_active/u_gate`` (``sdlclkp_1``), which
hangs on the ``clk_px`` gate tree and drives a tree of its own (root
``clkbuf_0_u_tolerance/active_clk``). The earliest, at 3.616 ns, is one
register (``u_de2000/stage25_l_cross[11]``) clocked straight from a
level-8 trunk buffer (``clkbuf_8_40__f_clk_px_regs``) without a leaf
buffer. The 1.051 ns skew is therefore set by the two ends; the tolerance
gate's branch alone adds about 0.45 ns above the bulk of the registers.
The branches at 4.2 to 4.4 ns have not been traced.

7 Congestion and layout
=======================

The repair's whole global route (``6_eco_congestion.rpt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            464673        172939           37.22%             0 /  0 /  0
   met2            645530        253185           39.22%             0 /  1 / 25
   met3            696963        183077           26.27%             1 /  0 / 13
   met4            459261         82286           17.92%             1 /  1 /  7
   Total          2266427        691487           30.51%             2 /  2 / 45

``runs/images/routed.png`` is the repaired block's GDS, drawn by
``scripts/routed_image.py`` at 1,600 pixels.
