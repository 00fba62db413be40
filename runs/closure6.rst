.. ===========================================================================
.. closure6.rst
.. Run record: whole run of 3ee7a5d, stopped in the repair
.. ===========================================================================

=========================================
Whole run of 3ee7a5d, stopped in repair
=========================================

1 Run
=====

The run is ``make signoff`` from a separate checkout of commit 3ee7a5d on
2026-12-26, at the flow's pinned thread counts. It is the first layout of
the RTL that takes a negative sum of squares as zero in stage 26 of the
delta E unit (commit 2e64782, ``runs/negative_sum.rst``), and the first
whole run of the clock depth change (``runs/clock_depth.rst``) and of the
fitted global-route layer capacitance (``runs/rc_estimate.rst``).

The checkout was first made at 2e64782, whose run stopped after 6 min in
the flow's first read of the SDC: OpenSTA rejects ``set_max_transition``
on a pin (``STA-0100 unsupported object type Pin``). Commit 3ee7a5d takes
that line out again, the checkout was moved on to it, and ``make signoff``
was started again at 05:06 UTC in the same build folder, which held only
the kit views and the synthesis files of the stopped run. Make saw the
changed constraint and synthesized afresh.

The run was stopped at the session limit in the post-route repair, so it
has no repaired block, no sign-off of the repaired block and no hand-off
views. Sign-off ran on the unrepaired block of the base variant instead
(section 4).

2 Stages
========

Times are the flow's own elapsed times; slack is the flow's own report at
ss after each stage, on placement parasitics up to the tree step and on
global-route parasitics after it.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Synthesis            2.7 min    \-           101,157 cells, 16,475 flip-flops
Floorplan            2.6 min    \-           core 3,570.06 x 1,784.32 um
Global placement     70.5 min   -1.52        TNS -69.5 ns
Placement repair     13.8 min   -2.15        TNS -173.7 ns
Detailed placement   5.6 min    -1.97        TNS -164.6 ns
Clock tree           25.3 min   -2.01        latest register 3.737 ns before
                                             balance; 388 hold buffers
Global route         25.0 min   -4.06        no overflow after extra
                                             iterations; TNS -203.6 ns
Detailed route       71.7 min   \-           no violation after 12 passes
Final report         8.0 min    -5.05        TNS -125.3 ns; 1,427 slew and
                                             53 capacitance pins
==================== ========== ============ ================================

Every stage took longer than in the run of 7751ef4 (global placement 70.5
against 44.8 min, detailed route 71.7 against 36.6 min). The machine was
new to the project, and a CI run and the delta E search ran beside parts
of the run, so the times are not comparable.

3 Worst path
============

From global route on, the worst path runs from the labeler's
``waiting_read[1]`` to ``waiting_head[1]`` through one ``a31oi_1``
(``u_labeler/_32669_``) that drives 0.24 pF::

    1    0.24    8.28    6.00   15.18 ^ u_labeler/_32669_/Y (sky130_fd_sc_hd__a31oi_1)
                 8.30    0.28   15.46 ^ u_labeler/_32670_/A2 (sky130_fd_sc_hd__o21ai_0)

That one stage costs 6 ns, which is the whole miss. The flow's stage
repairs left it because they judge slew on the placement estimate, and
the post-route repair's repair_design is the step that buffers such nets.
Setup before the tree (-2.15 ns at placement repair, against -1.37 ns in
the runs of 7751ef4 and 6042b10) is also worse. Neither was read further.

4 Sign-off of the unrepaired block
==================================

Sign-off ran on the base variant's final database, before any repair,
while the repair went on beside it (``signoff run signoff/dsu.toml -D
variant=base -j 6``, into a folder of its own, from 09:03 UTC). It reads
the configuration and pending rows of 3ee7a5d, and ended at 10:35 UTC
with SIGNOFF FAIL (26 passed; failed antenna, electrical, faults and
record; open slack). Its lines are below.

============ ======== ==================================================
Check        Result   Items
============ ======== ==================================================
lock         pass     2 of 2
design       pass     14 of 14
size         pass     2 of 2 (95,571 cells of 198,000)
structure    pass     6 of 6
bench        pass     15 of 15
equiv        pass     6 of 6
crossings    pass     6 of 6
placement    pass     4 of 4
gatesim      pass     22 of 22
power        pass     4 of 4
coverage     pass     3 of 3
grid         pass     7 of 7
antenna      fail     83 nets, worst ratio 905 against 400
ir           pass     2 of 2, at the block's share of 0.5%
macros       pass     11 of 11
parasitics   pass     3 of 3
electrical   fail     7 of 19
slack        open     41 of 42, setup at ss -5.995 ns on 215 endpoints
corners      pass     12 of 12
mutants      pass     2 of 2
constrained  pass     19 of 19
exceptions   pass     3 of 3
clocks       pass     16 of 16
sdc          pass     23 of 23
lvs          pass     11 of 11
routing      pass     6 of 6
rtl          pass     7 of 7
drc          pass     3 of 3
levels       n/a      no hardened block
goals        pass     4 of 4
faults       error    6 of 9
record       fail     16 of 18
============ ======== ==================================================

The bench, the gate-level simulation of the routed netlist and
equivalence pass on the RTL with the stage 26 change, and DRC, LVS,
routing and IR drop at the block's 0.5% share (VSS 0.25%, VDD 0.19%) pass
on its layout. Hold is met at
every corner in both modes. Setup fails only at ss in ``func`` mode,
where its pending row holds it open::

    fail setup/func/ss_100C_1v60: -5.9954 ns (at least 0), u_labeler/waiting_read[1]$_DFFE_PN0P_/Q
         to u_labeler/waiting_head[1]$_DFFE_PP_/D; 215 of 40961 endpoints miss, by 178.3 ns in all

The antenna and electrical failures are what the post-route repair
mends. The base flow repairs no antenna (83 nets here), and slew and
capacitance fail at every corner in both modes, led by the antenna diodes
on long nets (6.473 ns at ss) and two labeler drivers at up to 177.8 fF.
Only the ``func`` items at ss, and slew at tt and ff, have pending rows,
so this block fails sign-off on the others, as an unrepaired block
should. Of the faults, ``clock_off_tree`` and ``rc_estimate`` stay under
their rows, because the clock report and RC correlation fail on this
block too, and ``routed_slow`` could not be shown because the stage
margins fail without it on an unrepaired route. The record check failed
on setup (-5.995 against the recorded -0.281 ns) and on the excepted
endpoints (448 against 450).


5 Own check of the SRAM input pins
==================================

The check ``sram-pin-slew`` of commit a8782e3 came after the checkout and
ran by hand on the base variant's final database, with its own extraction
at each corner::

    Corner     Pins   Over  Max (ns)     Limit  Worst pin                            Verdict
    slow        466     50     0.768     0.500  u_table_ref_1/u_macro/addr0[4]       FAIL
    typical     466      0     0.451     0.500  u_table_ref_1/u_macro/addr0[4]       PASS
    fast        466      0     0.305     0.500  u_table_ref_1/u_macro/addr0[4]       PASS

Before repair, 50 SRAM inputs are over 0.5 ns at ss, up to 0.768 ns at
``u_table_ref_1/u_macro/addr0[4]``. Sign-off passes them against the SDC's
1.0 ns (section 4). The post-route repair works on the flow's Liberty
copies, which hold these pins to 0.5 ns, so it should mend them. Whether
it does is not known, since the repair did not finish.

6 Repair at the stop
====================

The repair started at 09:00 UTC. Its tie step moved 41 tie cells beside
their loads and removed 173 diodes. Round 1 then stopped in its antenna
repair on the routed wires::

    [INFO GRT-0015] Inserted 508 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_22_0_clk_px_regs
    [ERROR GRT-0183] Net u_blob_store/net31120: heap underflow during 3D maze routing.

The layer adjustments were already at 0 there, which had cured the same
stop in the run of c998146 (review finding Y1). Commit 96185b9 takes the
tree's wire rules off for the repair session, as the router's message
points to the rule of a clock net, and ``make signoff`` was started again
at 09:17 UTC in the same checkout with ``flow/lib/route_eco.tcl`` of that
commit. Make reused every base stage and the tie step, and round 1 ran
from the tie step's database. It passed the antenna repair (508 diodes)
and gave these figures of its own at ss and ff:

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 1, routed              -5.971    -177.5   213       0.388/0.065  1908    62
Round 1, repair_design       -2.547    -33.1    138       0.388/0.065  20      0
Round 1, setup repair        -2.126    -4.2     12        0.388/0.065  20      0
Round 1, hold repair         -2.126    -4.2     12        0.570/0.150  20      0
============================ ========= ======== ========= ============ ======= =====

repair_design buffered the long labeler net, and the worst endpoint
became ``u_de2000/stage16_mean_base[21]``, which setup repair left at
-2.126 ns (RSZ-0062). In the repair of d527269 the same step reached
-0.079 ns. The round changed 3,891 nets and removed the wires of 3,165;
their global route had no overflow. Its first detailed route stopped on
a pin without an access point (DRT-1231 on
``u_labeler/map_entry[55].valid_previous_bit``), and the second attempt
ended with no violation at 10:27 UTC. The round's antenna check was
running at the stop, so round 1 has no routed figures and round 2 did
not start.

7 What was not done
===================

The repair did not finish, so the repaired block was not signed off, the
project's checks did not run on it (``sram-pin-slew`` ran on the
unrepaired block only), and no hand-off views were written. The stage 26
change, the clock depth change and the fitted estimate are therefore not
yet measured on a repaired block. The causes of the slower setup at
placement and of the round-1 repair's miss at ``stage16_mean_base`` were
not read. The clock report and RC correlation ran on this block only
inside sign-off's fault check, where both failed without their faults,
and their figures were not read.
