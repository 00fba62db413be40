.. ===========================================================================
.. first_pass.rst
.. Run record: first make signoff from a clean checkout, unfinished
.. ===========================================================================

=====================================
First full pass, unfinished
=====================================

1 Run
=====

``make signoff`` was started from a fresh checkout of commit 006c9e6 (RTL of the
freeze, commit 0ebaf14) with an empty ``build/``, on 15 cores. Detailed
routing took 14 threads and every other stage 8. A pass of the same
settings on another machine had stopped after detailed routing, with the
same figures up to that point (clock tree repair to -0.529 ns over 22
endpoints and 866 hold buffers in both), so the flow repeats exactly at
least to the clock tree. Every stage ran on the inputs of commit 006c9e6.
The RTL change and the antenna hook committed while it ran take effect in
the next pass. The figures below are ``clk_px`` at ss
1.60 V 100 C with 5% OCV and 0.4 ns setup uncertainty, on the flow's own
estimates unless a row says otherwise.

2 Stages
========

The table gives each stage's time and its timing as the flow reported it.

========================== ========== ========== ========== ============
Stage                      WNS (ns)   TNS (ns)   Endpoints  Time (min)
========================== ========== ========== ========== ============
Floorplan and power grid   \-         \-         \-         2
Global placement           \-         \-         \-         82
Buffering (repair_design)  \-         \-         \-         15
Detailed placement         -1.50      -42.47     64         6
Clock tree and repair      -0.529     -7.7       22         14
Global route               -1.78      -211.9     342        19
Detailed route             \-         \-         \-         over 150
========================== ========== ========== ========== ============

Buffering repaired 358 slew and 10 capacitance violations (267 buffers,
340 resized cells). The clock tree step put 14,960 registers on
``clk_px_regs`` and the 27 SRAM clock pins on their own net, which the
hook joined to the register tree afterwards. Its repair fixed hold at
887 endpoints with 866 buffers and left the 22 setup endpoints in the
labeler's lookup-to-compare path (``u_labeler/compare_label[0]``).

Global routing ran without its repairs and without antenna diodes, as the
flow settings say, and left no overflow:

.. code-block:: text

   met1            678786        187818           27.67%             0 /  0 /  0
   met2            745106        228029           30.60%             0 /  0 /  0
   met3            791869        136453           17.23%             0 /  0 /  0
   met4            501229         57627           11.50%             0 /  0 /  0
   Total          2716990        609927           22.45%             0 /  0 /  0

Because no repair ran after the tree, global-route parasitics left 1,231
slew and 62 capacitance violations, and setup fell from -0.529 to
-1.78 ns over 342 endpoints. Hold stayed at +0.121 ns.

3 Detailed route
================

Detailed routing had not ended after 160 minutes on 14 threads, and the
run was stopped there. The violation count after each pass is given below.

=========== ============ ============
Pass        Violations   Time (min)
=========== ============ ============
Initial     58,741       15
1           30,938       15
2           29,010       10
3           7,879        11
4           3,759        10
5           2,530        20
6           1,819        16
7           1,462        9
8           1,355        24
9           1,073        12
=========== ============ ============

From the fifth pass on, the machine's load fell to about 2.5 of 14
threads, because the violations are gathered in a few places. The report
of the fifth pass puts 1,659 of its 2,530 markers down as shorts and 866
as metal spacing, 85% of them on met1 and met2, and 2,004 lie in one
window from x = 1,250 to 1,500 um and y = 500 to 1,250 um, between the
macro rows. Every net named there belongs to ``u_de2000``, which is the
delta E pipeline, and the densest spot is near (1,450, 625) um. Global
routing saw no overflow there, so this is pin access in a tightly packed
cluster of cells. The global route estimate does not show it.

The earlier pass on another machine ended detailed routing with no
violation in about 97 minutes, from the same global route figures. The
router's result can therefore differ between machines, and this pass shows
that the delta E cluster is only just routable.

4 Sign-off
==========

Fill, the final report, GDS, ``signoff run`` and the project's own checks
did not run, since detailed routing had not ended. No routed figure exists
yet, and every sign-off row of ``signoff/pending`` still waits for a
routed database.

5 Antenna repair trial
======================

Global routing with antenna repair had stopped at GRT-0232 in an earlier
attempt. The global-routed database of this run was loaded in a scratch
session, ``grt::set_allow_congestion 1`` was set, and ``repair_antennas
-iterations 5 -ratio_margin 30`` was run on one thread. It completed in
929 s, and ``check_antennas`` on the global routes then found 7 nets in
violation, against 784 before.

============ ========== ============ ==============================
Iteration    Jumpers    Diodes       Violations after (30% margin)
============ ========== ============ ==============================
1            414        3,377        166
2            73         708          48
3            7          259          18
4            1          130          9
5            0          99           \-
============ ========== ============ ==============================

Of the 784 nets, 55 end on SRAM pins and the rest on cell gates, and 616 of
the 945 violating pins break the side-area ratio on met3. So
``flow/lib/route_post_global.tcl`` now allows congestion ahead of its
repair. It is not yet named as the flow's hook, since the 4,573 diodes and
495 jumpers were not taken through detailed routing in this pass.

6 Not run or not met
====================

The flow repaired nothing after the clock tree, so routed setup, slew and
capacitance misses would stand in the routed database, as would the
antenna violations.

The next pass takes in the first RTL change after the freeze, which shortens
the labeler's lookup-to-compare path by about 2 ns at unit level (commit
e0afd72), and the antenna hook of section 5. Before it routes, the cell
density of ``u_de2000`` around (1,450, 625) um must be read from the
placement picture and reduced there.
