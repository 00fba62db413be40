.. ===========================================================================
.. placed_timing.rst
.. Run record: slow-corner timing of the placed block, by unit
.. ===========================================================================

=====================================
Placed timing at the slow corner
=====================================

1 Runs
======

Two placements of the whole block were timed with ``make placed-timing``,
which takes the flow through timing-driven global placement, buffering and
detailed placement (``3_place.odb``) and then runs
``flow/lib/report_timing.tcl``. The timer reads the functional SDC with the
test inputs held, the ss 1.60 V 100 C library, placement parasitics, 5% OCV
(10% on the SRAMs) and 0.4 ns of setup uncertainty. The placement estimate
of these runs took the technology LEF's layer RC, not the maximum
extraction rules' that the kit set-up meant to give it, so these figures
are optimistic (``runs/clock_route_trials.rst``, section 3). Clocks are ideal, and no setup repair has run
yet, since the flow repairs timing after the clock tree.

============== ================ ============ ======== =============
Run            RTL              DE_FRAC_BITS Cells    Flow time
============== ================ ============ ======== =============
F10            commit d5d1dc3   10           109,216  about 66 min
F8             commit 0ebaf14   8            98,499   58 min
============== ================ ============ ======== =============

2 Results
=========

The table gives the worst setup slack (WNS), its sum over failing
endpoints (TNS) and the failing endpoints of ``clk_px``. ``clk_rec`` met in
both runs, and the worst hold slack at this corner was +0.58 ns.

=================== ============ ============ ============ ============
Figure              F10          F8           Target       Met in F8
=================== ============ ============ ============ ============
clk_px WNS          -1.701 ns    -0.510 ns    -0.6 ns      yes
clk_px TNS          -24.24 ns    -11.99 ns
Failing endpoints   56           33
=================== ============ ============ ============ ============

The worst paths of F8 by the unit of their endpoint are listed below. The
full paths stand in ``timing_placed_paths.txt`` beside the report.

=============== ========= ========= ======= ======================================================
Unit            WNS (ns)  TNS (ns)  Failing Worst path
=============== ========= ========= ======= ======================================================
u_labeler       -0.510    -9.548    21      ``lookup_odd_group[0]`` to ``loser[1]``
u_de2000        -0.478    -1.235    4       ``front[1].u_cordic/residual[0]`` to
                                            ``stage17_mean_hue[20]``
u_tolerance     -0.158    -1.202    8       ``u_de2000/delta_e[5]`` to ``severity[0]``
u_ingress       +1.011    0         0       ``px_in_data[50]`` to ``tolerance_write``
u_blob_store    +1.122    0         0       ``hit_history2`` to ``blob_port0_write_data[72]``
u_tetra_ref     +2.800    0         0       ``bank1_node[0]`` to ``lab[0].difference2[8]``
=============== ========= ========= ======= ======================================================

The labeler's path runs 25 cells from a lookup group register through a
4-to-1 selection and the winner and loser comparison into ``loser``. The
delta E path adds the two CORDIC hues through a chain of seven ``maj3``
carry cells into the mean hue register, which ABC's default script maps as
a ripple carry. The tolerance path holds the compare with the tolerance,
the subtraction, the gain product and the saturation in one stage (about
11.7 ns in F10). In F10 the same hue adder was the worst path at -1.70 ns,
with a chain of fourteen ``maj3`` cells.

The paths named in the plan all have room. Read data from every SRAM
reaches its capture register with +4.97 to +5.02 ns of slack (port 1 of
the line buffer and the record macros, both ports of the table macros; the
other ports are not read). The labeler's merge cycle, from
``merge_relabel`` to the label maps, has +5.55 ns to ``label_current`` and
+4.67 ns to the previous-row map.

3 After the clock tree
======================

The F8 block was then taken through the clock tree with ``make cts``, whose
hook reads the port budgets again with the tree built and repairs setup and
hold, and timed with propagated clocks (``make cts-timing``). Repair found
44 setup endpoints and 1,019 hold endpoints, inserted 935 hold buffers and
left the figures below (RTL of commit 0ebaf14 with the constraints of
commit 186eb37).

=================== ============ ============
Figure              F8 placed    F8 with tree
=================== ============ ============
clk_px WNS          -0.510 ns    -0.329 ns
clk_px TNS          -11.99 ns    -6.07 ns
Failing endpoints   33           24
Worst hold, ss      +0.58 ns     +0.43 ns
=================== ============ ============

Of the 24 endpoints, 21 are in the labeler (``lookup_odd_group[0]`` to
``compare_label[3]``, -0.329 ns) and 3 are pixel inputs into
``u_ingress/scan_order`` (-0.131 ns). The delta E and tolerance paths met
after repair (+0.008 and +0.019 ns). SRAM read data keeps +4.69 to
+5.16 ns and the merge cycle +4.57 ns.

4 Not run
=========

These figures rest on the typical SRAM view derated by 10%, so those paths
are estimates. The flow's skew report gave 2.47 ns for setup, which takes
in the macro clock pins and was not examined. Hold was repaired at both
corners but timed here at the slow corner only. Routing and extraction were
not run on these placements.
