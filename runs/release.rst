.. ===========================================================================
.. release.rst
.. Run record: release run from a clean checkout
.. ===========================================================================

=====================================
Release run
=====================================

1 Run
=====

The release run is one ``make signoff`` in one invocation, from a clean
checkout of commit b60c75b into an empty build folder, on 2026-12-24. It
started at 10:03 UTC and ended at about 14:05 UTC (4 h 02 min), with
sign-off, the project's own checks and the hand-off views. The RTL is that
of the closure run (commit 9df99f0). The flow differs from the closure run
by three commits that had not run in a whole run before:

#. c4f9175: a shared gate buffer that is late moves up one level of its
   driver.
#. 0c33ce7: the post-route repair repairs antennas on its own global
   route.
#. cff0dc9: the read data regions are made only inside the SRAM strips.

The flow's thread counts are those of the committed settings: 8 for the
stages, 14 for detailed routing. The hand-off manifest names the commit
as "b60c75b (dirty)", because ``signoff run --record`` writes its figures
into ``runs/signoff.csv`` of the checkout during the run; that file is
the only one changed.

2 Stages
========

Times are the flow's own elapsed times.

==================== ========== =====================================================
Stage                Time       Result
==================== ========== =====================================================
Synthesis            1.5 min    99,887 cells and eight macros
Global placement     44 min
Placement repair     9 min
Detailed placement   4 min
Clock tree           11 min     27 gates on the register tree with 7 buffers,
                                1 gate buffer moved up a level
Global route         15 min     no overflow (met1 39.6%, met2 39.4%, met3 24.5%,
                                met4 16.0%)
Detailed route       33 min     no violation
Final report         6 min
==================== ========== =====================================================

The post-route repair (variant ``eco``), with the repair's own figures at
ss on the placement estimate with the base route's extraction read over
it:

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Base route, extracted     -0.896    -4.9     27        0.382/0.058  1,087   48
After repair_design       -0.896    -4.8     27        0.382/0.058  17      0
After setup repair        -0.672    -5.4     10        0.382/0.058  17      0
After hold repair         -0.672    -5.4     10        0.483/0.150  17      0
Rerouted, extracted       -0.758    -9.1     38        0.453/0.140  372     8
========================= ========= ======== ========= ============ ======= =====

The repair changed 3,912 nets and then routed all 109,609 signal nets
again. Detailed routing ended with no violation, and one antenna round
(771 s of detailed routing) left no antenna violation. The longest routed
SRAM output net is ``u_table_scan_0`` dout0[13] at 36.1 um (116.9 um in
the closure run).

3 Sign-off
==========

Sign-off's verdict on the repaired block was SIGNOFF FAIL, not signed
off: 24 checks passed; antenna and drc failed; slack, clocks, electrical
and faults stayed open under their pending rows; frozen, rebuilt, levels
and record do not apply. Its own lines for the checks that did not
pass::

    fail pending/*: nothing fails under the pending row dsu:antenna: remove the row
    fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (2186.33, 455.43) in dsu
    fail setup/func/ss_100C_1v60: -0.75804 ns (at least 0), u_de2000/delta_e[5]$_SDFF_PN1_/Q to u_tolerance/severity[2]$_SDFF_PP0_/D; 39 of 40911 endpoints miss, by 9.272 ns in all
    fail slew/func/ss_100C_1v60: 360 pins over; worst u_de2000/u_sc/_2852_/B1 3.173 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 8 pins over; worst u_de2000/u_sc/_2851_/Y 98.68 fF (at most 44.87)
    fail slew/func/tt_025C_1v80 (clocks): 165.9 ps (at most 150), u_config/min_area[0]$_DFF_PN1_/CLK; 10 of 16399 pins over
    error rc_estimate, clock_off_tree: the command fails without the fault

The antenna failure is a pass of the block: no net breaks an antenna
rule, and the pending row written for the closure run's 13 nets is now
stale. The row is removed from the pending list after this run.

The DRC marker is new. It lies inside ``u_config/tolerance_shadow[176]``
(``sdfstp_1``, at 2179.48 to 2191.90 um by 454.24 to 456.96 um), on its
SET_B pin. Read from the checked GDS, the detailed router dropped an mcon
(2186.375 to 2186.545 um by 455.345 to 455.515 um) onto the pin's li1
shape to reach its met1 wire, 0.085 um from the cell's own mcon on the
same pin (2186.12 to 2186.29 um), where ct.2 asks for 0.19 um. Both cuts
are on the same net, and the router's own check found no violation on
this route (sign-off notes that it skips some LEF58_ENCLOSURE rules). The
pin also has met1 shapes, so an access on met1 alone would avoid the cut.
The fix is not yet made; the marker stays in ``signoff/pending``.

LVS and the RTL equivalence passed, hold held at every corner (worst
+0.138 ns in sign-off's figures), static IR drop passed and power is
228.6 mW (an estimate, since the SRAMs' power rests on their typical
view).

4 Timing
========

Setup at ss, ``clk_px``, at each stage (stage-margin table of the same
run):

==================== ============= ========== ============ ==================
Stage                Parasitics    WNS (ns)   Margin (ns)  Less margin (ns)
==================== ============= ========== ============ ==================
Placement            placement     -1.024     1.100        -2.124
Clock tree           placement     -0.872     1.800        -2.672
Global route         global route  -2.017     0.000        -2.017
Routed, extracted    extraction    -0.758
==================== ============= ========== ============ ==================

Of the 500 worst paths at ss, 38 fail: 17 are the labeler's
``flush_setup`` to ``flush_pending`` and ``compare_label``, 8 the
tolerance unit's stage 37 (``u_de2000/delta_e`` to
``u_tolerance/severity``), 8 in the delta E unit (4 within ``u_sc``) and
5 in the blob store (its write data and area sum). Against the closure run the failing set
moved: the delta E unit's CORDIC and table paths, at -2.112 ns there, no
longer lead, and the labeler's flush registers, which met timing in the
closure run, fail again by up to 0.339 ns.

5 Own checks
============

===================== ========= ===================================================
Check                 Verdict   Figure
===================== ========= ===================================================
Scan shift            PASS      8 chains, each pattern after exactly its length
Four-state, RTL       PASS      no unknown control output after reset
Four-state, netlist   PASS      the same on the final netlist
Clock report          FAIL      clk_px register skew 0.639 ns (3.734 to 4.373 ns),
                                insertion 4.373 ns, macro insertion 4.379 ns at ss
RC correlation        FAIL      91 of 500 paths outside (46 on capacitance, worst
                                46.8%; 52 on delay, worst 37.7%)
Stage margins         PASS      every stage less its margin at or below -0.758 ns
===================== ========= ===================================================

The RC-correlation failures are led by the ``px_in_data`` input paths
(11, isolated port wires), the delta E unit's chroma root (9) and the
labeler's lookup registers (8).

The clock report at ff passes (skew 0.242 ns, insertion 1.663 ns). At ss
the gate buffer moved by c4f9175 did not reduce the register skew
(0.634 ns in the closure run): the spread is that of the ungated tree,
whose registers reach 3.731 to 4.185 ns at the tree step.

6 Hand-off
==========

``make signoff`` built the hand-off views from the repaired database and
read each back: 12 views, 11 read-backs passed (the GDS, the abstract LEF
with 132 signal pins, the netlist, the Liberty models at three corners and
the timing sessions of both modes). The ss session's worst setup is
-0.758 ns as sign-off's. ``clk_px`` insertion in the models is 3.282 to
3.905 ns at ss, 1.871 to 2.227 ns at tt and 1.255 to 1.496 ns at ff.

7 Trials beside the run
=======================

Two trials ran on this run's databases while it went on. Neither changed
the flow.

Spreading the delta E unit. On the run's own global placement, detailed
placement and a global route with the flow's settings (no resizing, no
tree), the hot table areas (``u_tw``, ``u_sin``) carry 2.1 times the
block's mean routing demand on met1 and met2, 2.7 times on met3 and 3.4
times on met4, at a cell utilization of 0.385 over the unit (0.206
elsewhere); 61.9% of the unit's nets over 20 um route at more than 1.5
times their bounding box. A timing-driven placement with partial
blockages at 70% over the unit gave no usable result: the flow's keep-out
step after global placement (``place_keepout.tcl``) takes every blockage
that is not soft for a hard one and moved 35,272 cells out of the unit's
footprint. A valid trial needs that step to leave partial blockages alone
and the blockages made before global placement from fixed rectangles. It
has not run.

Incremental routing after repair. On the flow's small reference design
(gcd), ``global_route`` in this OpenROAD build routes only the nets
without wires and leaves the guides of routed nets as they were (447 of
447 unchanged), and a detailed route with the other wires kept ended with
no violation, changing 8 of 447 kept nets. So the shorts beside kept wires
that the repair's earlier incremental routes gave are not explained by
new guides for kept nets. The same sequence on this run's routed base
block (200 delta E cells upsized and legalized around locked cells, 477
nets unrouted, global route of those nets with no overflow) first stopped
with DRT-1231 on ``u_config/gain_shadow[19]`` RESET_B, a pin of a net that
was not touched. With that net's wires removed as well, as the repair's
retry does, the detailed route ran its 64 passes in 7 min 52 s on 4
threads: 948 violations after the first pass, 522 after the second, and
197 from the sixth pass on, which no later pass changed
(119 shorts and 78 spacing violations). Of the 197, 143 involve a rerouted
net and 54 only kept nets (41 met1 spacing, 9 met1 shorts, 4 li1
spacing), and 176 kept nets had their wires changed. So incremental
routing on this block still leaves shorts beside kept wires, as the
repair's earlier incremental routes did, and their cause is not the guides
of kept nets. The repair keeps its whole reroute.

8 Not run or not checked
========================

The routed lengths of the slew-failing nets in
``u_sc`` and the cause of the labeler's flush paths failing again have
not been read. The spreading trial above is incomplete, and the
cause of the incremental route's shorts beside kept wires is not found.
