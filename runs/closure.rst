.. ===========================================================================
.. closure.rst
.. Run record: closure run on the labeler and floorplan fixes
.. ===========================================================================

=====================================
Closure run
=====================================

1 Run
=====

The closure run is one ``make signoff`` of the block with the fixes below,
all judged first at placement or at the clock tree step and then taken to
routing, repair and sign-off. It started from the build folder of the full
sign-off run (``runs/full_signoff.rst``). The RTL change in the labeler
made synthesis run again, so every stage ran afresh. The flow's thread
counts are those of the committed settings: 8 for the stages, 14 for
detailed routing.

The run took several invocations, each resuming from the saved stages:

#. ``make placed-timing`` at the scripts of commit 3d6ac98: synthesis to
   global placement and placement repair ran, and detailed placement
   stopped with DPL-0036 on 75 repair buffers, which the read data regions
   kept out (section 2). Commit 0ee3582 mended it, and the step ran again
   from the repaired database.
#. ``make cts-timing``: the tree step stopped with DPL-0036 on 22 leaf
   buffers in the strips, for the same reason. Commit 795f7e3 mended it,
   and the tree step ran again.
#. ``make finish``: global and detailed routing ran. Its last step then
   found an RTL file newer than the netlist, because an RTL change under
   work beside the run had been saved in the same checkout, and it started
   synthesis again. It was stopped before synthesis wrote anything, but
   the step had already removed the synthesis results.
#. The run went on in a separate checkout of commit c4f9175, whose RTL is
   the run's own. Synthesis ran alone into a scratch folder and gave the
   same database (checksum b7b465726a1be085720b, as before), which was put
   back with its earlier date, so that no later stage ran again. Then
   ``make signoff`` ran fill, the final report and GDS of the base variant,
   the post-route repair, its fill, final report and GDS, sign-off, the
   project's own checks and the hand-off views.

Every result that sign-off judged was built by the scripts of commit
c4f9175, apart from the clock tree step, which ran before that commit's
one change (a refinement of the gate branches, section 5), and the stages
before it, whose scripts are the same.

2 Fixes taken into the run
==========================

Each fix below answers a cause found on the full sign-off run's block.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Item
     - Cause found
     - Fix
   * - Setup in the labeler
     - All 25 failing endpoints were the end-of-sheet flush loop: the
       registered ``flush_label`` was decoded to 256 bits, masked out of the
       pending set and searched again in one cycle.
     - The pending set is registered with the found label already cleared,
       by a two-level 16 x 16 prefix search (RTL commit 9df99f0, proven
       cycle-equivalent at the ports).
   * - Global-route overflow
     - Every overflow (24 in the base route, 45 in the repair's) lay in the
       routing cell row along the north macros' top edge, which carries the
       dout1 pins, 1.1 um above the 6.9 um grid. The south row at 0.5 um
       had none.
     - Both rows' top edges at 0.5 um above the grid.
   * - SRAM output capacitance
     - ``u_table_scan_0`` dout1[6] routed 343.7 um to a capture register
       4 um from its pin, round the overflowing cells.
     - Capture registers and every cell in their strip held in an inclusive
       region along the macro edge through placement and the clock tree;
       the fill session reports the longest SRAM output net.
   * - Slew and capacitance
     - Extracted over estimated wire capacitance on the 500 worst paths:
       median 1.00, 1.09 at the 90th percentile, 1.21 at the 95th.
     - 20% slew and capacitance margins in every repair_design.
   * - SRAM input transition
     - The views are characterized to 0.04 ns, and the flow held the pins
       only to the core's 1.0 ns.
     - The flow's Liberty copies hold every SRAM input to 0.5 ns.
   * - Antennas
     - Antenna repair ran only after detailed routing, where its round
       stopped with DRT-0352.
     - Repair at global route with a 30% ratio margin, once the route has
       no overflow.
   * - Clock gates
     - The 27 gates hung on a tree of their own whose leaf buffers drove
       gates up to a millimetre apart; the 320 registers of the tolerance
       gate came 0.45 ns after the rest, and one register hung on a trunk
       buffer.
     - Each gate moves onto the register tree (clock_trunk.tcl, gate
       branches); registers on trunk nets move to a leaf.
   * - Netlist names
     - The trunk's twin leaf buffers drove nets of their own names.
     - The twin nets are named ``clknet_twin_*``; the fill session no
       longer renames nets.

3 Stages
========

Times are the flow's own elapsed seconds.

==================== ========== =====================================================
Stage                Time       Result
==================== ========== =====================================================
Synthesis            3 s + map  99,887 cells, 16,450 flip-flops
Floorplan, grid      2 min      core 3,570.06 x 1,784.32 um at 46%
Global placement     47 min     360 read data registers at their pins, 12 regions
Placement repair     8 min      633 slew and 12 capacitance violations repaired,
                                450 buffers
Detailed placement   4 min      253 cells moved off macros, 1,293 joined a region
Clock tree           9 min      27 gates on the register tree with 7 buffers;
                                515 hold buffers (819 before)
Global route         14 min     no overflow (53 before); 918 antenna nets, 7 after
                                4,515 diodes
Detailed route       35 min     no violation; 96 antenna nets
Final report         7 min      WNS -4.75 ns at ss on the routed block, on slews up
                                to 3.98 ns (1,087 violations in the report)
==================== ========== =====================================================

The post-route repair and sign-off on the repaired block (variant
``eco``), with the repair's own figures at ss on the placement estimate
with the base route's extraction read over it:

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Base route, extracted     -5.211    -108.3   52        0.394/0.056  1,156   104
After repair_design       -1.982    -14.4    32        0.394/0.056  6       0
After setup repair        -0.196    -1.4     11        0.394/0.056  6       0
After hold repair         -0.196    -1.4     11        0.467/0.150  6       0
Rerouted, extracted       -2.112    -28.0    51        0.446/0.136  299     11
========================= ========= ======== ========= ============ ======= =====

The whole reroute found no overflow and ended with no routing violation,
but 311 antenna nets, because its global route repaired none. The antenna
round took them to 13 with 1,546 diodes, and its detailed route ended
with no violation; the DRT-0352 stop of the full run did not recur. The
longest routed SRAM output net is ``u_table_scan_1`` dout0[6] at 116.9 um,
where the full run's was 343.7 um.

4 Timing before routing
=======================

Setup at ss on the flow's estimates, ``clk_px``:

===================== ============ ============== ==============================
Stage                 WNS (ns)     Endpoints      Worst path
===================== ============ ============== ==============================
Placed, ideal clocks  -1.053       43             ``u_de2000/delta_e[5]`` to
                                                  ``u_tolerance/severity[7]``
Clock tree, repaired  -0.313       21             the same
===================== ============ ============== ==============================

The labeler's worst endpoint stood at -0.067 ns when placed and +0.049 ns
after the tree, where the full sign-off run's flush loop was the worst
path of the block. The worst paths are now stage 37 of the tolerance unit
(a 12-bit subtract, a 12 x 8 multiply and saturation in one cycle, about
11 ns of logic at ss) and the CORDIC reciprocal and table stages of the
delta E unit.

5 Clock tree
============

The clock report at ss on the tree step's database (placement estimate):

============================== ============ ============
Figure                         Full run     Closure run
============================== ============ ============
clk_px register skew           0.995 ns     0.527 ns
clk_px latest register         4.563 ns     4.269 ns
clk_px macro insertion         4.124 ns     4.055 ns
Hold buffers                   819          515
============================== ============ ============

At the closure run's tree step the gated registers no longer lead the
spread, except the record FIFO gates' shared buffer (0.27 ns late) and the
sixteen configuration gates on one buffer (about 0.25 ns late). Commit
c4f9175 moves a late shared gate buffer one level up its driver; on the
same placed block it gave 0.481 ns of skew and a latest register at
4.222 ns before repair, and it has not yet run in a whole run. What is
left is the spread of the ungated tree itself, 3.74 to 4.1 ns.

On the repaired and routed block (extracted, ss) the clock report gives
0.634 ns of ``clk_px`` register skew (3.735 to 4.368 ns, 1.051 ns in the
full run), macro insertion 4.329 ns, and every ff figure within its limit.
Sign-off counts 24 clock pins over 150 ps at tt, worst 204 ps at
``u_tetra_scan/bank2_node[17]``, a capture register at the band edge of
``u_table_scan_1``.

6 Routing
=========

Global routing found no overflow on any layer (met1 39.5%, met2 39.4%,
met3 25.2%, met4 16.6% of the derated resources), where the full run had
53 in the base route, all in the cell row along the north macro edge.
Antenna repair at global route then took 918 nets to 7 with 4,515 diodes,
and detailed routing ended with no violation after 35 minutes and 96
antenna nets.

The routed base block reads far worse than the tree step: 1,087 violations
in the final report, with slews up to 3.98 ns. Nets such as
``u_de2000/u_rc/_0989_`` routed 338 um on met3 and met4 for a 58 um
bounding box. The post-route repair routes every net again, so these
wires do not reach sign-off, but their cause is not yet found.

The stage-margin table shows where the time went: the placement and tree
steps read -1.053 and -0.313 ns on the placement estimate, and the global
route's own parasitics already -4.412 ns. The long nets are laid down by
the global router, which found no overflow because it routed round the
busy cells of the delta E unit instead.

7 Sign-off and own checks
=========================

Sign-off's verdict on the repaired block was SIGNOFF OPEN, not signed
off: 25 checks passed, antenna, slack, clocks, electrical and faults
stayed open, and frozen, rebuilt, levels and record do not apply. Its own
lines for the open checks::

    fail setup/func/ss_100C_1v60: -2.1117 ns (at least 0), 53 of 40911 endpoints miss, by 28.18 ns in all
    fail slew/func/ss_100C_1v60: 292 pins over; worst u_de2000/u_tw/_2761_/B 4.461 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 11 pins over; worst u_de2000/u_tw/_2756_/Y 126 fF (at most 40.29)
    fail slew/func/tt_025C_1v80 (clocks): 204.11 ps (at most 150), u_tetra_scan/bank2_node[17]/CLK; 24 of 16399 pins over
    fail nets: 13 nets break an antenna rule
    error rc_estimate, clock_off_tree: the command fails without the fault

DRC ran 236 KLayout rules with no marker, LVS and the RTL equivalence
passed, hold held at every corner (worst +0.131 ns at ff), and static IR
drop was 0.247% on VSS and 0.185% on VDD (an estimate, since the SRAMs'
power rests on their typical view). ``make signoff`` then built the
hand-off views from the same database and read each back: 12 views, 11 read-backs passed, the ss view's worst
setup -2.112 ns as sign-off's, ``clk_px`` insertion in the ss model 3.283
to 3.887 ns. The integration notes still give the first full run's
figures.

The worst paths at ss are in the delta E unit: the CORDIC of the second
front (``mirror_delay`` to ``accumulate[3].hue_register``, -2.112 ns), the
sine table (``u_sin/table_d`` to ``sum_product1``) and the weighting
tables (``u_tw``). Along the worst path the extracted wire capacitance is
559.7 fF against 299.9 fF estimated. The labeler's flush loop, the worst
of the full run, no longer appears among the failing paths.

The project's own checks on the same block:

===================== ========= ===================================================
Check                 Verdict   Figure
===================== ========= ===================================================
Scan shift            PASS      8 chains, each pattern after exactly its length
Four-state, RTL       PASS      no unknown control output after reset
Four-state, netlist   PASS      the same on the final netlist
Clock report          FAIL      skew 0.634 ns, insertion 4.368 ns at ss
RC correlation        FAIL      127 of 500 paths outside (126 on capacitance,
                                worst 64.8%; 94 on delay, worst 26.3%)
Stage margins         PASS      every stage less its margin at or below -2.112 ns
===================== ========= ===================================================

8 Not run or not checked
========================

An RTL change of the tolerance unit's stage 37 (the product of tolerance
and gain registered a stage early, proven equivalent by k-induction) was
tried and not taken: synthesized alone at ss without wires, stage 37 came
to 11.50 ns against 11.26 ns, because the subtract stays a second adder
behind the multiplier, and stage 35 to 36 grew to 11.90 ns, 0.10 ns over
the period. A real gain needs the table select taken off that path.

The commits after c4f9175 that change the flow (gate buffers moved up a
level, antenna repair on the repair's global route, read data regions only
in the strips) have not run in a whole run. The cause of the global router's detours in the delta E unit is
inferred from the stage-margin table and the routed lengths of a few nets,
and not yet from a congestion map of that area.
