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
``flow/dsu/config.mk``. Procedures that any block can reuse stand in
``flow/lib``. The technology set-up is made by script from the installed
PDK at build time into ``build/kit``, and synthesis, the stage gate and the
timing report are the project's own scripts. The targets are listed below.

================= ============================================================
Target            Result
================= ============================================================
``setup``         Run-time kit views in ``build/kit`` and the two view checks
``synth``         Mapped netlist, cells by unit, netlist check
``floorplan``     Floorplan, macros, pins and power grid
``place``         Global placement with scan stitched, and the stage gate
``placed-timing`` Repair, legalisation and the slow-corner timing report
``finish``        Clock tree, routing, fill, final report and GDS
``eco``           Post-route repair of the finished database, in the variant
                  ``eco``, with its own final report and GDS
``ci``            The CI test command (section 5)
``signoff``       The whole flow, the post-route repair and the sign-off run
================= ============================================================

2 Technology set-up
===================

2.1 Views
---------

``flow/lib/setup_kit.py`` writes the views below. ``build/kit/kit.mk``
gives their paths to the flow, and ``build/kit/views.json`` gives them to
the checks.

============================= ===============================================
View                          Made from the kit as follows
============================= ===============================================
Platform copy                 Links to the sky130hd platform, with the layer
                              RC below in place of its ``setRC.tcl``
SRAM LEF copies               ``ANTENNAGATEAREA 0.06`` on every input pin,
                              because the kit's views carry no antenna data
SRAM Liberty copies           Every input held to 0.5 ns in place of the
                              0.04 ns limit of the address and mask pins,
                              which no kit cell meets at ss
Cell lists                    Don't-use, clock buffers, clock inverters and
                              hold cells
Layer RC                      ``set_layer_rc`` for each corner
============================= ===============================================

2.2 Cell lists
--------------

Probe cells, low-power-flow cells (``lpflow``) and delay cells are not used.
The delay cells ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1``
are kept for hold repair. Clock nets use ``clkbuf`` and ``clkinv`` cells
only, and the clock tree is built from the ``clkbuf`` list.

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
10.5% of its length. Its capacitance is scaled by 1.09, which puts the
median of the 500 worst setup paths on extraction, and its resistance is
that of the mix. This gives 1.170e-03 kOhm and 1.802e-04 pF per micron at
the slow corner, and 6.571e-04 kOhm and 1.476e-04 pF at the fast corner.
On the second pass's routed database 137 of the 500 paths still fall
outside the correlation bounds, because single nets there were routed at
up to eight times their Steiner length and isolated wires carry far less
coupling than the mix (``runs/rc_calibration.rst``).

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
Logic mapping            ``abc`` with the flow's area script and a 12.5 ns
                         delay target
Netlist                  Hierarchical, with ``signed`` dropped from the
                         declarations for the timer's reader
======================== ====================================================

The cell count by unit is written to ``synth_units.txt`` in the flow's
report folder. The runs record gives the counts and the choice of
``DE_FRAC_BITS``.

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

=============================== ========= ========================================
Paths                           Bound     Reason
=============================== ========= ========================================
Reset ports to their            10 ns     Asynchronous assertion, hold not
synchronizers (func)                      checked
FIFO flags and Gray pointers    10 ns     Under one clk_px period, so the bits
to the first synchronizer stage           of a pointer arrive within one cycle
FIFO words to the transmitter   20 ns     A word is taken only after its pointer
                                          has passed two clk_rec stages
=============================== ========= ========================================

Every bound ignores clock latency, and hold is not checked on these paths.
No false path covers a whole clock and no clock group is declared. The
flow's own copy of the SDC loses these pins when the scan swap replaces
the registers, which widened each bound to every path from one clock, so
the flow (``FLOW_TEST_PINS_FREE``) bounds every path between the two clocks to
10 ns instead. Those are the same paths.

4.4 Clock tree and repair
-------------------------

Port delays are written with ``at_mean_arrival``, which gives the clock
alone before the tree and adds the register clock arrival after it. The
flow therefore builds the tree without repair (``SKIP_CTS_REPAIR_TIMING``),
and the hook ``flow/dsu/clock.tcl`` reads the port budgets
(``constraints/dsu_func_ports.sdc``) again with ``clock_tree_built`` set
before it repairs setup and hold and legalizes. The exceptions are not read
again, since a second reading merges them into one bound on every path from
both clocks.
Hold is repaired at both corners with a margin of 0.15 ns, and the three
delay cells kept in the cell lists are available to that repair.

The tree builder cuts the core into equal areas, while the labeler's
registers stand several times as dense as the delta E unit's. Its leaves
are therefore ``clkbuf_8`` cells, and an unbalance ratio of 0.52 spreads
them over the last H-tree level, 6 to 10 to a buffer. Before repair,
``flow/lib/clock_gates.tcl`` puts clock buffers ahead of each clock gate
whose registers arrive more than half a buffer delay before the earliest
ungated register. After global placement, each reset synchronizer is moved
into the box of its clock's other registers, because the placer pulls it to
its reset and scan ports on the south edge.

4.5 Timing report
-----------------

``make placed-timing`` times ``3_place.odb`` at the slow corner with
placement parasitics and writes ``timing_placed.txt`` to the flow's report
folder: WNS and TNS for each clock, the worst setup path by the unit of its
endpoint, the worst read-data path of each SRAM port, and the paths named
in ``REPORT_NAMED_PATHS`` (the labeler's merge cycle). The full worst path
of each unit goes to ``timing_placed_paths.txt``.

5 Continuous integration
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
