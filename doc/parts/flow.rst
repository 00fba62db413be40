.. ===========================================================================
.. flow.rst
.. Technology set-up, synthesis, constraints and CI
.. ===========================================================================

======================================
Flow set-up, synthesis and constraints
======================================

1 Design
========

The DSU is built on sky130hd by OpenROAD-flow-scripts, which runs every
stage from the project's Makefile with the block settings in
``flow/dsu/config.mk`` and ``flow/dsu/physical.mk``. The block's
floorplan, power grid and clock tree hook are ``floorplan.tcl``,
``pdn.tcl`` and ``clock.tcl`` in the same folder. Stage hooks and
procedures meant for any sky130hd block stand in ``flow/lib``, and the
project's own checks in ``flow/checks.mk`` (section 10). The technology
set-up is made by script from the installed PDK at build time into
``build/kit``, and synthesis, the stage gate and the timing report are the
project's own scripts. The targets are listed below.

================= ============================================================
Target            Result
================= ============================================================
``setup``         Run-time kit views in ``build/kit`` and the two view checks
``synth``         Mapped netlist, cells by unit, netlist check
``floorplan``     Floorplan, macros, pins and power grid
``place``         Global placement with scan stitched, and the stage gate
``placed-timing`` Repair, legalization and the slow-corner timing report
``cts-timing``    Clock tree, its repair and the slow-corner timing report
``finish``        Clock tree, routing, fill, final report and GDS
``eco``           Post-route repair of the finished database, in the variant
                  ``eco``, with its own fill, final report and GDS
``checks``        The project's own checks on a variant: scan shift, four-state
                  reset runs, clock report, RC correlation and stage margins
                  (section 8.2)
``ci``            The CI test command (section 9)
``signoff``       The whole flow, the post-route repair, the sign-off run and
                  the project's own checks
================= ============================================================

2 Technology set-up
===================

2.1 Views
---------

``flow/lib/setup_kit.py`` writes the views below. ``build/kit/kit.mk``
gives their paths to the flow, and ``build/kit/views.json`` gives them to
the checks. A view is written again only when its content changes, so a
fresh set-up leaves the finished stages valid.

============================= ===============================================
View                          Made from the kit as follows
============================= ===============================================
Platform copy                 Links to the sky130hd platform, with the layer
                              RC below in place of its ``setRC.tcl``
SRAM LEF copies               ``ANTENNAGATEAREA 0.06`` on every input pin,
                              because the kit's views carry no antenna data
SRAM Liberty copies           The typical view (TT, 1.8 V, 25 C) of each
                              macro, with every input held to 0.5 ns, the
                              views' default limit, in place of the 0.04 ns
                              limit of the address and mask pins
Cell lists                    Don't-use, clock buffers, clock inverters and
                              hold cells
Layer RC                      ``set_layer_rc`` and ``set_wire_rc`` for each
                              corner
============================= ===============================================

The SRAM views are characterized up to 0.04 ns of input transition, which
no kit cell meets at ss. Repair drives the SRAM inputs within 0.5 ns, and
their timing beyond 0.04 ns is extrapolated from the tables, so it is an
estimate.

2.2 Cell lists
--------------

Probe cells, low-power-flow cells (``lpflow``) and delay cells are not used.
The delay cells ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1``
are kept for hold repair. Clock nets use ``clkbuf`` and ``clkinv`` cells
only, and the clock tree is built from the ``clkbuf`` list. The tie cell
``conb_1`` keeps one site clear on each side in every legalization,
because it breaks the ``npc.2`` rule where it abuts some cells
(``o21ai_0``, ``and3_1``).

2.3 Layer RC
------------

Resistance and capacitance per micron are read from the kit's extraction
rules (``rules.openrcx.sky130A.{min,nom,max}.calibre``), with the maximum
rules at the slow corner, the minimum rules at the fast corner and the
nominal rules otherwise. Resistance is that of a minimum-width wire. The
capacitance is that of a minimum-width wire over the layer below it, with a
neighbour on each side at the next track half of the time and one track
further the rest, which stands for a layer with half of its tracks in use.
Via resistance is the per-cut value of the kit's technology LEF of the same
corner. The table gives the values that result, in kOhm and pF per micron.

====== ============ ============ ============ ============
Layer  R, max       C, max       R, min       C, min
====== ============ ============ ============ ============
li1    9.098e-02    1.116e-04    5.114e-02    9.445e-05
met1   1.665e-03    1.709e-04    9.367e-04    1.441e-04
met2   1.665e-03    1.510e-04    9.367e-04    1.198e-04
met3   2.322e-04    1.843e-04    1.270e-04    1.527e-04
met4   2.322e-04    1.577e-04    1.270e-04    1.278e-04
met5   2.416e-05    2.014e-04    1.436e-05    1.423e-04
====== ============ ============ ============ ============

Wire estimates before routing use met3 and met4 for clocks. Signal wire
takes the layers in the proportions that routed signal wire used on the
second pass (RTL e0afd72): met1 28.4%, met2 37.0%, met3 24.0% and met4
10.5% of its length. Its capacitance is scaled by 1.16, which on the run
of 4915552 left 31 of the 500 worst setup paths of the repaired block and
73 of the unrepaired one outside the correlation bounds, within a few
paths of the best factor for each (``runs/closure9.rst``, section 9), and
its resistance is that of the mix.
This gives 1.170e-03 kOhm and 1.918e-04 pF per micron at the slow corner,
and 6.571e-04 kOhm and 1.571e-04 pF at the fast corner.
On the second pass's routed database 137 of the 500 paths still fall
outside the correlation bounds, because single nets there were routed at
up to eight times their Steiner length and isolated wires carry far less
coupling than the mix (``runs/rc_calibration.rst``). On the third pass's
repaired block (``eco`` variant of the first whole ``make signoff``) 88 of
the 500 fall outside, 81 on wire capacitance (worst 41.0%) and 59 on delay
(worst 19.8%).

On the second pass's routed clock nets, extraction at ss gave 0.167 fF/um
on the leaf nets and 0.185 fF/um on the tree above them, against 0.171
fF/um in the estimate. Resistance was 2.6 times the estimate above the
leaves and 15 times on the leaf nets, which global routing keeps on met1
and met2, but the leaf wires delay no register by more than 17 ps.

2.4 View checks
---------------

Three checks run on the views and the netlist, and each exits non-zero on a
fault. The first two follow "数据准备与库文件解析：LEF、DEF、Liberty、TLU+
文件格式详解", sections 3.1 and 3.3, and the third follows "Yosys ABC
工艺映射流程：abc -liberty 如何把网表落到标准单元", sections 二 and 四. Each is
seen to fail on a damaged copy, as a fault of the sign-off configuration.

================== ============================================ ==================
Check              Holds                                        Fault
================== ============================================ ==================
``check-lef``      Every layer and site of a cell or macro LEF  SRAM pin moved
                   is in the technology LEF, core cells sit on  to met6
                   their site, and Liberty and LEF have the
                   same cells and macro pins
``check-liberty``  Library name, nominal and operating          SRAM view at
                   conditions and supply voltages of each       100 C
                   Liberty file are those of its corner
``check-netlist``  No ``$``-prefixed cell and no latch (a       Yosys AND gate,
                   Liberty cell with a latch group) in the      kit latch added
                   synthesized netlist
================== ============================================ ==================

3 Synthesis
===========

``flow/lib/synth.tcl`` maps the RTL onto the slow-corner library with every
module kept, so each unit is mapped and reported on its own. The SRAMs and
the clock gate cells are black boxes from their Liberty views and pass
through as instantiated. The settings are given below.

======================== ====================================================
Setting                  Value
======================== ====================================================
Generic synthesis        ``synth -noabc -booth`` with the Kogge-Stone carry
                         map
Flip-flops               Renamed after their nets before ``dfflibmap``
Logic mapping            ``abc`` with its own delay script at an 8 ns target
                         (``SYNTH_MAP_TARGET_PS``). The modules named in
                         ``SYNTH_SIZED_MODULES`` (``dsu_cordic``,
                         ``dsu_de2000`` and four of its twelve table terms,
                         ``dsu_de_terms`` with ``TABLE`` sc, tw, rs and
                         sqrt) are mapped first by the flow's sized
                         script at the 12.5 ns period, which gives about 1.8
                         times the cells. The delay script's mapper counts
                         each cell as one level and can build long ripple
                         chains of slow cells, which the sized script, timed
                         from the Liberty, avoids
Ties                     One tie cell a module for each constant level
                         (``hilomap -singleton``)
Netlist                  Hierarchical, with ``signed`` dropped from the
                         declarations for the timer's reader
======================== ====================================================

The cell count by unit is written to ``synth_units.txt`` in the flow's
report folder by ``flow/lib/unit_report.py``. The runs record gives the
counts and the choice of ``DE_FRAC_BITS``.

4 Constraints
=============

4.1 Modes
---------

The constraints are in ``constraints/``, one file for each mode and one
shared by both. The modes are given below.

====== ============================== =========================================
Mode   Clocks                         Held by case analysis
====== ============================== =========================================
func   clk_px 12.5 ns, clk_rec 20 ns  ``scan_en`` 0, ``test_mode`` 0
shift  clk_px 50 ns, clk_rec 50 ns    ``scan_en`` 1, ``test_mode`` 1, both
                                      resets 1
====== ============================== =========================================

Uncertainty is 0.4 ns for setup and 0.05 ns for hold on every clock. Cell
and net delays are derated by 5% early and late, and the SRAMs, which have
a typical view only, by 10%. Every port is driven by
``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF, and the transition limit
is 1.0 ns. The flow sets ``FLOW_TEST_PINS_FREE``, which leaves ``scan_en`` and
``test_mode`` free, so that placement and repair also see the shift paths
and the reset bypass.

4.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The budgets
are listed below, as maximum and minimum delay.

================ ========= ================ ================
Ports            Clock     func             shift
================ ========= ================ ================
``px_in_*``      clk_px    5.6 / 0 ns in    5.6 / 0 ns in
``score_out_*``  clk_px    5.0 / 0 ns out   5.0 / 0 ns out
``rec_*``        clk_rec   10 / 0 ns        10 / 0 ns
``scan_*[6:0]``  clk_px    5.0 / 0 ns       20 / 0 ns
``scan_*[7]``    clk_rec   8.0 / 0 ns       20 / 0 ns
================ ========= ================ ================

4.3 Exceptions
--------------

The two clocks are unrelated, and the record FIFO and the reset ports are
the only paths between them and the outside. Each is bounded, never cut, as
listed below.

=================================== ========= ==========================================
Paths                               Bound     Reason
=================================== ========= ==========================================
Reset ports to their synchronizers  10 ns     Asynchronous assertion, hold not checked
                                              (func)
FIFO flags and Gray pointers        10 ns     To the first synchronizer stage, under
                                              one clk_px period, so the bits of a
                                              pointer arrive within one cycle
FIFO words to the transmitter       20 ns     A word is taken only after its pointer
                                              has passed two clk_rec stages
=================================== ========= ==========================================

Every bound ignores clock latency, and hold is not checked on these paths.
No false path covers a whole clock and no clock group is declared. The
flow's own copy of the SDC loses these pins when the scan swap replaces
the registers, which widened each bound to every path from one clock, so
the flow (``FLOW_TEST_PINS_FREE``) bounds every path between the two clocks to
10 ns instead. Those are the same paths.

4.4 Budgets after the clock tree
--------------------------------

Port delays are written with ``at_mean_arrival``, which gives the clock
alone before the tree and adds the register clock arrival after it. The
flow therefore builds the tree without repair (``SKIP_CTS_REPAIR_TIMING``),
and the hook ``flow/dsu/clock.tcl`` sets ``clock_tree_built`` and reads the
port budgets (``constraints/dsu_func_ports.sdc``, named by
``DSU_PORT_SDC``) again before it repairs setup and hold (section 6.2). The
exceptions are not read again, since a second reading merges them into one
bound on every path from both clocks.

5 Placement
===========

5.1 Floorplan and power grid
----------------------------

``flow/dsu/floorplan.tcl`` and ``flow/dsu/pdn.tcl`` build the floorplan and
power grid of the specification, sections 6 and 7. The die and core are
fixed at the outline that 46% utilization, an aspect ratio of 0.5 and a
10 um margin gave the netlist of commit 9df99f0, since the outline is a
goal from RTL freeze on. The script finds each macro inside its
wrapper (``<wrapper>/u_macro``), places the two rows 40 um in from the core
edges with 60 um channels, and stops when a macro or a port is left
without a place. Each macro's top edge lies 0.5 um above a multiple of
6.9 um, the global routing cell, in both rows. In the third pass's global
route, with the north row's top edge at 1.1 um above that grid, all 24
overflows lay in the cell row at the north row's dout1 pin edge. The
channels lose their rows and carry a placement blockage. Side pins are
spread on met3 along the band between the rows, 20 um in from either row,
and the south pins on met2 in the gap of the south row.

The grid has met1 rails, met4 straps 1.6 um wide at 27.14 um pitch and
met5 straps 3.2 um wide, one for each net every 180 um. The met5 offset is
searched in 0.5 um steps for the largest clearance from every macro edge.
Each macro has a grid of its own with a 2 um halo that joins its met4 ring
to met5.

5.2 Placement steps
-------------------

The placement stage runs the steps below in order.

========================= ============================ ==========================================
Step                      Script                       Action
========================= ============================ ==========================================
After floorplan           ``place_post_floorplan.tcl`` Every flop rebuilt as its scan twin with
                                                       ``SCE`` on ``scan_en``, tie cells moved
                                                       off macros and hard blockages
Global placement          Flow                         Density 0.45, timing-driven, routability
                                                       loop off
Spreading                 ``place_spread.tcl``         Partial blockages over the 15-row bins
                                                       where the delta E table units hold a
                                                       third of the cell area (75%) and over
                                                       the labeler's bins of 0.16 signal pins
                                                       per um2 or more (60%); every cell more
                                                       than four bins from a blocked bin, and
                                                       the cells on SRAM pin and port nets,
                                                       held; a second placement pass to an
                                                       overflow of 0.15 over the moving cells;
                                                       blockages removed
After global placement    ``place_post_global.tcl``    Read data capture (section 5.3), cells
                                                       moved off keep-outs, each reset
                                                       synchronizer moved into the box of its
                                                       clock's registers, scan chains stitched
                                                       by location
Repair                    Flow                         ``repair_design`` with slew and
                                                       capacitance held 20% inside their limits
Before detailed placement ``place_pre_detail.tcl``     ``conb_1`` padding, repair buffers on
                                                       macro outputs added to their region
After detailed placement  ``place_post_detail.tcl``    Supplies of added cells connected, layout
                                                       picture
========================= ============================ ==========================================

At a density of 0.45 the cells take about 70% of the free area. The first
pass placed at 0.60, and its detailed route began with 58,741 violations,
the last of them in the densest bins of the delta E unit. The slew and
capacitance margin of 20% comes from the 500 worst setup paths of the third
pass's routed block, whose extracted wire capacitance over the placement
estimate had a median of 1.00, 1.09 at the 90th percentile and 1.21 at the
95th. The chains follow ``SCAN_CHAINS`` (``clk_px 7 clk_rec 1``), each cut
from a snake of ten-row bands, and no chain ends on a synchronizer's first
stage. Each chain's output buffer is placed inside the core edge at its
pin, so that the long net from the chain end is an inner net that repair
buffers. Each reset synchronizer is moved before the chains are stitched,
because the placer pulls it to its reset and scan ports on the south edge,
away from the registers of its clock.

5.3 Read data capture
---------------------

``flow/lib/place_read_data.tcl`` keeps each register whose D pin takes a
macro output directly beside that pin. After global placement the register
is moved 2 um outside the macro edge nearest to the pin and added to an
inclusive region along that edge, which every later legalization respects.
The region reaches 20 um into the band, or to the core edge where the
macro faces the 40 um strip, so the dout1 capture registers may use the
whole strip. Repair adds its buffers to no group, so every buffer on a
macro output net is added to the region of its pin after placement repair,
after the clock tree step's repair and after the post-route repair.

6 Clock tree
============

6.1 Tree
--------

The tree builder runs with sink clustering, ``clkbuf_8`` leaf buffers and
an unbalance ratio of 0.52, and repairs the clock nets (``CTS_ARGS``). It
cuts the core into equal areas, while the labeler's registers stand about
five times as dense as the delta E unit's. On the second pass the last
H-tree level drove 3 to 23 ``clkbuf_16`` leaves, and these settings give
every last-level buffer 6 to 10. Before the tree is built,
``flow/lib/clock_pre.tcl`` takes the SRAM clock pins off their nets, which
the builder would otherwise put on a tree of their own with the clock
gates.

6.2 Tree hook
-------------

The hook ``flow/dsu/clock.tcl`` runs the steps below on the built tree, in
order. Arrivals are read on the placement estimate.

========================= ===================== ==================================================
Step                      Script                Action
========================= ===================== ==================================================
Port buffers              ``clock_ports.tcl``   A ``clkbuf_16`` just inside the core edge at each
                                                clock pin drives the port's wire
SRAM clock pins           ``clock_post.tcl``    Each SRAM clock pin gets a ``clkbuf_8`` of its
                                                own beside the pin, fed from the nearest
                                                last-level net of its clock's register tree,
                                                one SRAM pin to a net
Trunk inverters           ``clock_trunk.tcl``   The extra root buffer (``clkbuf_regs_0``) is
                                                removed, and the top four trunk levels become
                                                ``clkinv_16``, an even number, so every register
                                                keeps its edge
Registers on the trunk    ``clock_trunk.tcl``   A register on a trunk net moves to the nearest
                                                leaf net of its tree
Gate leaves               ``clock_trunk.tcl``   A net below a clock gate whose register clock
                                                edges pass 0.20 ns at ss gets a ``clkbuf_8``
                                                leaf for each group of its registers within
                                                100 um in x and in y
Gate tree delay buffers   ``clock_trunk.tcl``   A delay buffer of the gate tree is removed,
                                                topmost first, where its latest register comes
                                                after the latest ungated one and its earliest
                                                then still arrives no more than 0.25 ns before
                                                the earliest ungated register
Gate branches             ``clock_trunk.tcl``   Each clock gate leaves the gate tree for the
                                                register tree of its clock (below)
Late gate buffers         ``clock_trunk.tcl``   A gate buffer whose latest register comes after
                                                the latest ungated register takes the input net
                                                of its driver and moves beside that driver
Emptied gate tree         ``clock_trunk.tcl``   Every clock buffer below a port whose cone
                                                reaches no sink is removed with its cone; a
                                                dummy load (a buffer or inverter whose output
                                                drives nothing) is no sink
Delay buffers             ``clock_balance.tcl`` Every sink's target is the latest arrival of its
                                                clock and kind (register or SRAM pin). A
                                                ``clkbuf_2`` (``clock_delay_<n>``) goes ahead of
                                                the topmost clock cell of each branch whose sinks
                                                all lead their targets by at least one buffer's
                                                delay, round by round
Branch balance            ``clock_balance.tcl`` A last-level or leaf buffer whose sinks still
                                                lead their targets is made one size smaller at
                                                a time, while no sink passes its target and the
                                                edges stay within 0.20 ns at the registers and
                                                0.30 ns at its loads
Early gates               ``clock_gates.tcl``   A gate whose earliest register still leads the
                                                earliest ungated register gets up to four
                                                ``clkbuf_2`` ahead of its clock pin, while its
                                                latest register stays behind the latest ungated
Budgets and repair        ``clock.tcl``         Port budgets read again (section 4.4), setup and
                                                hold repair, read data buffers added to their
                                                region, legalization and placement check
Register clock edges      ``clock.tcl``         The worst register clock edge at ss on the
                                                estimate and the count over 0.20 ns go to the
                                                log (FLW 985)
========================= ===================== ==================================================

The gates move largest first. Each joins the register tree net whose
arrival, with the gate and its registers' own tree added, brings its
registers' mean arrival closest to the mean of the ungated registers. Each
millimetre of new wire counts as 0.5 ns in that choice. Only nets that
carry the clock uninverted qualify, those whose rising edge arrives ahead
of the falling one. A gate that joins a trunk or leaf net gets a
``clkbuf_16`` (``clkbuf_gate_<n>`` on net ``clknet_gate_<n>``) at the net's
nearest load, and later gates nearby may join that buffer's net directly.
Gate tree buffers left without a load are removed. A buffer that the hook
adds drives a net of another name (``clkbuf_macro_<n>`` drives
``clknet_macro_<n>``), so that no net bears an instance's name. Yosys
cannot read back a written netlist with such a net, and sign-off's
equivalence check and gate-level simulation read it.

The effect of moving the gates onto the register tree is given below, for
the third pass's placed block at the clock tree step, on the placement
estimate at ss.

============================ =================== ===================
``clk_px``                   Gates on own tree   Gates on register
                                                 tree
============================ =================== ===================
Register skew                0.995 ns            0.465 ns
Insertion delay              4.563 ns            4.228 ns
============================ =================== ===================

Hold is repaired at both corners with a margin of 0.15 ns, and the three
delay cells kept in the cell lists are available to that repair.

7 Routing
=========

7.1 Base route
--------------

Signals route on met1 to met4, and clock nets above the leaves on met3 and
met4. ``flow/lib/route_pre_global.tcl`` reduces the global routing capacity
of each layer as listed below, and keeps the ``conb_1`` padding.

====== ====================
Layer  Capacity reduction
====== ====================
met1   60%
met2   45%
met3   20%
met4   15%
====== ====================

On the first pass's clock tree database these values, in place of 45, 35,
10 and 10%, took the first detailed-routing pass from 58,741 to 43,579
violations. Global routing runs 50 congestion iterations with congestion
allowed, and every later global route of the step allows it too, so the
few overflowing cells are left to detailed routing. Timing is not repaired
on global-route parasitics (``SKIP_INCREMENTAL_REPAIR``), and the
post-route repair takes it up.

``flow/lib/route_post_global.tcl`` repairs antennas after global routing,
where the router can still give the diodes guides, in five iterations with
a ratio margin of 30% for the detours of detailed routing. The repair's
incremental route refuses any overflow left (GRT-0232), and the hook then
warns (FLW-944) and leaves the antennas to the post-route repair. The
antennas before and after the repair are written to
``grt_antennas_found.log`` and ``grt_antennas.log``. The flow's own antenna
repair after detailed routing is off.

``flow/lib/route_pre_detail.tcl`` runs detailed routing on 14 threads. It
first rewrites each top-level name that holds a bus index
(``scan_out[0]_scan_buffer`` becomes ``scan_out_0_scan_buffer``), because
OpenSTA finds neither the instance nor its nets under the name that the
SPEF escapes.

7.2 Post-route repair
---------------------

``make eco`` repairs the finished database of the base variant in the
variant ``eco`` with ``flow/lib/route_eco.tcl``, in the steps below. The
variant holds copies of the base run's synthesis, placement, clock tree
and global route databases, which sign-off and the stage-margin check read.
The steps run in three rounds, each on the route that the one before
left. The third repairs only slew and capacitance, so that it changes
only the nets over their limits, because the second round's setup repair
in the repair of 3ee7a5d routed changed nets again with detours that no
later step saw. The third also narrows the ``clk_px`` register spread on
the extracted tree (``route_eco_clock.tcl``, target 0.27 ns), since the
tree step balances on the placement estimate and routing moves the
branches: on the routed block of c3e3e94 one last-level net extracted at
135 fF against 67 fF estimated, and the leaves behind its delay buffers
set the insertion.

================ ==============================================================
Step             Action
================ ==============================================================
Extraction       Each corner extracted in a separate session, with the max
                 rules at slow and the min rules at fast, and read back as
                 SPEF
Antennas         Fillers removed and the cells recorded, antennas repaired on
                 the routed wires with a 30% ratio margin, and each SRAM input
                 still over the rule given a ``buf_4`` 2 um outside the macro
                 edge (``route_eco_macro.tcl``)
Repair           ``repair_design``, setup and hold repair on the placement
                 estimate with the extraction read over it, read data buffers
                 added to their region; ``repair_design`` alone in the third
                 round
Skew repair      Third round only: one change at a time, a delay buffer of
                 the balance above the latest register taken out or its leaf
                 made larger, or the earliest register's leaf made smaller;
                 a change stays where its register moves by 3 ps or more, the
                 spread widens by no more than 2 ps, setup WNS, failing
                 endpoints, slew and capacitance get no worse, hold stays at
                 least the lower of its value before and 0.15 ns, and the
                 register clock edge within 0.20 ns at ss
Legalization     Unchanged cells locked, and legalization repeated with every
                 cell free if it fails
Route            Wires of every signal net removed, global route with the base
                 run's arguments, detailed route on 14 threads, restarted up
                 to three times with the nets of a pin-access stop (DRT-1231)
                 unrouted
Antenna rounds   Whole route saved as a stage (``6_eco_N_whole_route.odb``),
                 then, in a session of its own (``route_eco_antenna.tcl``),
                 up to ``DSU_ECO_ANTENNA_ROUNDS`` (2) rounds of antenna repair
                 and detailed routing, and the whole route taken if a round
                 fails
================ ==============================================================

7.3 Fill
--------

``flow/lib/route_fill.tcl`` reads the repaired route in a session of its
own, reports the longest routed SRAM output net (FLW-946), inserts fill,
checks the placement, writes each round's filled database and extracts
it at each corner. After the third round, ``route_eco_dummies.tcl``
removes every buffer or inverter whose signal pins have no net and fills
its sites, with no wire changed, and its database becomes ``6_1_fill.odb``
(FLW-986). It removed one dummy load of the tree builder in the run of
4915552. The flow's final report and GDS follow. Fill runs apart from the
repair because the repair's legalization padding fails the placement check
once fillers abut the cells, and a failure there must not cost the route.
Each read data bit is captured beside its pin, so a long SRAM output net
shows a detour. On the third pass's repaired block the longest was
``u_table_scan_0`` dout1[6], 343.7 um routed for a capture register 4 um
from its pin.

8 Timing report and stage margins
=================================

8.1 Timing report
-----------------

``make placed-timing`` times ``3_place.odb`` at the slow corner with
placement parasitics and writes ``timing_placed.txt`` to the flow's report
folder: WNS and TNS for each clock, the worst setup path by the unit of its
endpoint, the worst read-data path of each SRAM port, and the paths named
in ``REPORT_NAMED_PATHS`` (the labeler's merge cycle). The full worst path
of each unit goes to ``timing_placed_paths.txt``. ``make cts-timing``
writes the same report of ``4_cts.odb`` with propagated clocks
(``timing_cts.txt``).

8.2 Stage margins
-----------------

``flow/lib/margins.tcl`` gives each stage a setup margin at the slow
corner. The ``stage-margins`` check of ``make checks`` times each stage's
database as listed below and fails when a stage's worst slack less its
margin is above the routed and extracted slack of the same run.

========== =============== ================ ============ ===========
Stage      Database        Parasitics       Clocks       Margin
========== =============== ================ ============ ===========
synthesis  ``1_synth.odb`` None             Ideal        0.00 ns
placement  ``3_place.odb`` Placement        Ideal        1.10 ns
clock      ``4_cts.odb``   Placement        Propagated   1.80 ns
route      ``5_1_grt.odb`` Global routing   Propagated   0.00 ns
========== =============== ================ ============ ===========

Each margin is the stage's optimism on the closure run (scripts of commit
c4f9175, post-route repair variant), whose routed and extracted slack was
-2.112 ns. The placement slack there was -1.053 ns, which gives 1.059 ns,
rounded up to 50 ps, and the clock tree gives 1.799 ns in the same way.
The global route read -4.412 ns, below the routed slack, since the post-
route repair routes its detoured nets again, and has no margin; nor has
synthesis, which is pessimistic through its unbuffered fanout. The first
margins (3.90, 3.35 and 0.40 ns) came from the integration run of the
placed block with stand-in delta E and record units, routed slack
-4.673 ns.
The check on the first whole ``make signoff`` (third pass, ``eco``
variant, routed slack -0.692 ns) is given below.

========== ============ ==============
Stage      Slack        Less margin
========== ============ ==============
synthesis  -84.423 ns   -84.423 ns
placement  -1.499 ns    -5.399 ns
clock      -0.480 ns    -3.830 ns
route      -1.241 ns    -1.641 ns
========== ============ ==============

Every stage passes. Placement, clock tree and global route lie 4.71, 3.14
and 0.95 ns below the routed slack, so the placement and clock margins are
far wider than the optimism that this run showed.

9 Continuous integration
========================

``.ci/run`` installs its packages and runs ``make ci``, which runs the steps
below. The function step runs beside the flow. A step after a failed
placement counts as failed, and the run ends with a line of passed and
failed steps.

=================== ============================================================
Step                Fails on
=================== ============================================================
``ci-function``     Sign-off lock, design, bench, coverage and mutant checks
``place``           View checks, netlist check, and in the stage gate an
                    unconstrained endpoint, a constraint that matches nothing,
                    a macro outside the core, off grid or overlapping, or a
                    supply pin off its net, in each mode
``ci-early``        Sign-off's early run on the placed database
``check-floorplan`` Floorplan and scan targets of the placed database
=================== ============================================================

CI places in a flow variant of its own (``ci``) with global placement that
is not timing-driven. At about 100,000 cells the repair inside
timing-driven global placement took 48 minutes, and what CI judges does not
depend on it. The table gives the time of each part of one whole run of
``make ci`` on the shared machine.

=================================== ==========
Part                                Minutes
=================================== ==========
Synthesis                           3.6
Floorplan, macros, pins, grid       2.0
Global placement and scan stitch    4.5
Stage gate, both modes              0.9
Early sign-off run                  2.9
Floorplan check                     0.2
Function step, beside the flow      4.9
Whole run                           14.2
=================================== ==========

10 Reuse by the next block
==========================

10.1 Files
----------

The flow is split into a library and the files of a block. The library is
``flow/lib`` and ``flow/checks.mk``. A block's own files are
``flow/<block>/`` (``config.mk``, ``physical.mk``, ``floorplan.tcl``,
``pdn.tcl``, ``clock.tcl``) with ``constraints/``, ``design.json`` and
``signoff/``. The library's release state carries the tag ``flow-1.0``,
and a new block takes ``flow/lib`` and ``flow/checks.mk`` from that tag.
The table gives what a new block does with each file.

============================== ============== ==================================================
File                           New block      Content to set
============================== ============== ==================================================
``flow/<block>/config.mk``     Copy, rewrite  Design name, RTL list read from ``design.json``,
                                              macros, mode SDC, synthesis delay target and
                                              sized modules, named report paths
``flow/<block>/physical.mk``   Copy, rewrite  Utilization and aspect ratio, density, slew and
                                              capacitance margins, clocks and chain counts in
                                              ``SCAN_CHAINS`` with the scan ports, routing
                                              layers, ``CTS_ARGS``, hold margin, port SDC,
                                              thread counts, antenna rounds
``flow/<block>/floorplan.tcl`` Rewrite        Macro rows by wrapper name, strip and channel
                                              widths, top edge grid offset, pin sides and
                                              layers
``flow/<block>/pdn.tcl``       Rewrite        Supply pins, rails, strap layers and pitches,
                                              strap offset, macro grids
``flow/<block>/clock.tcl``     Copy, adjust   The library clock steps that it runs, the port
                                              SDC read again after the tree
``constraints/``               Rewrite        Clocks by mode, port budgets with
                                              ``at_mean_arrival``, exceptions, transition limit,
                                              port drive and load
``design.json``                Rewrite        Top, RTL list, clocks, resets, bench runs
``signoff/``                   Rewrite        Sign-off configuration, limits, pending list
``Makefile``                   Copy, adjust   Block settings file, mode SDCs, design name in
                                              the result paths, CI steps
``flow/lib/*``                 Unchanged      Kit set-up, synthesis, scan, stage hooks, clock
                                              steps, post-route repair, fill, reports, margin
                                              table
``flow/checks.mk``             Unchanged      Own checks, with the result folder and limits
                                              given on the command line
============================== ============== ==================================================

The checks in ``flow/checks.mk`` run scripts in ``scripts/``. The clock
report, RC correlation and stage-margin scripts are generic, with the SDC
(``-sdc``) and clock list (``-clocks``) as options whose defaults are the
DSU's. The floorplan check, the scan shift and four-state reset runs and
their testbenches hold the DSU's targets and ports, and a new block
rewrites them.

10.2 Kit-wide and block-sized settings
--------------------------------------

Settings that follow from sky130hd and its SRAM macros hold for every
block. Settings sized on the DSU are starting points for the next block.
The table gives each kind, with the file that holds it.

============================================ ============================ ==============
Setting                                      File                         Kind
============================================ ============================ ==============
Don't-use, clock and hold cell lists         ``setup_kit.py``             Kit-wide
Layer RC per corner from the kit's rules     ``setup_kit.py``             Kit-wide
Signal wire layer mix and factor 1.16        ``setup_kit.py``             Kit-wide, to be
                                                                          measured again
SRAM antenna gate area, SRAM inputs 0.5 ns   ``setup_kit.py``             Kit-wide
SRAM inputs buffered for the antenna rule    ``route_eco_macro.tcl``      Kit-wide
``conb_1`` padding of one site               ``place_pre_detail.tcl``,    Kit-wide
                                             ``clock_pre.tcl``,
                                             ``route_pre_global.tcl``
Scan twin by name, gates as ``dlclkp``       ``scan.tcl``,                Kit-wide
                                             ``clock_trunk.tcl``
Utilization, aspect ratio, density           ``physical.mk``              Block
Slew and capacitance margins (20%)           ``physical.mk``              Block
Tree builder arguments (``CTS_ARGS``)        ``physical.mk``              Block
Global routing capacity reductions           ``route_pre_global.tcl``     Block
Trunk levels, wire cost                      ``clock_trunk.tcl``          Block
Balance delay cell, sizes and edge bounds    ``clock_balance.tcl``        Block
Read data region depth (20 um)               ``place_read_data.tcl``      Block
Clock port names (``clk_px``, ``clk_rec``)   ``clock_ports.tcl``          Block
Reset synchronizer name (``stage_1_reg``)    ``place_post_global.tcl``    Block
Stage margins                                ``margins.tcl``              Block
Clock and RC correlation limits              ``checks.mk``                Block
============================================ ============================ ==============

In library files, the block-sized settings are variables set at their
step, or values written into a command or a name pattern. A block that
needs other values makes them settings of its ``physical.mk`` in a new
release of the library, so that ``flow/lib`` stays the same for every
block.

10.3 Measured by the block
--------------------------

The library's figures were measured on the DSU. A new block measures the
items below on its own runs before it trusts them.

============================ ============================================= ==========================
Item                         Measurement                                   DSU figure and run
============================ ============================================= ==========================
RC calibration               Routed signal length by layer and the median  Second pass routed, 137 of
                             of extracted over estimated wire capacitance  500 paths outside the
                             on the 500 worst paths of its own routed      bounds after calibration
                             block, then ``rc-correlation`` on that block
Slew and capacitance margins The 95th percentile of extracted over         Third pass routed, 1.21
                             estimated wire capacitance on the same paths
Margin table                 Each stage's slack less the routed slack of   Closure run, 1.10,
                             one whole run, rounded up to 50 ps            1.80 and 0.00 ns
Clock gate handling          Register skew and insertion delay at the      Third pass placed, skew
                             clock tree step, since the gate move and the  0.995 to 0.465 ns
                             early-gate buffers were judged on the DSU's
                             gates only
============================ ============================================= ==========================

Until a block has its own figures, the DSU's serve only as starting
points.
