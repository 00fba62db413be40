.. ===========================================================================
.. clock_trial.rst
.. Run record: clock tree skew after routing
.. ===========================================================================

===========================
Clock tree skew and routing
===========================

1 Starting point
================

The project's clock report on the second pass's routed database gave:

.. code-block:: text

   slow   clk_px   register   16271     4.208     4.692     5.170     0.963     0.484     0.300  FAIL
   slow   clk_px   macro         16     4.513     4.769     5.133     0.620     0.442     0.500  FAIL
   slow   clk_rec  register     129     2.087     2.172     2.651     0.564     0.478     0.300  FAIL
   fast   clk_px   register   16271     1.578     1.766     1.937     0.359     0.187     0.300  FAIL

The same tree read 0.596 ns of ``clk_px`` skew at the tree step, on the
placement estimate. Every figure below is at ss 1.60 V 100 C, late rise
arrival at the register clock pin.

2 Cause
=======

The routed database was timed twice, once on the placement estimate and
once on its extracted SPEF, and every clock pin's arrival was split into
the tree above the leaf buffer, the leaf buffer and the leaf wire. For the
14,827 ungated ``clk_px`` registers the spread builds up as follows.

=========================================== ============ ============
Arrival spread, ungated registers           Estimate     Extracted
=========================================== ============ ============
After the eighth buffer level               0.112 ns     0.247 ns
At the leaf buffer inputs                   0.383 ns     0.587 ns
At the registers                            0.561 ns     0.816 ns
Leaf wire delay, largest                    0.011 ns     0.017 ns
=========================================== ============ ============

Most of the spread is made on the last H-tree level. Its 128 buffers drove
from 3 to 23 ``clkbuf_16`` leaf buffers over 135 to 1,464 um, with output
edges of 0.12 to 0.48 ns, and 0.12 to 0.61 ns extracted. The delay of a
leaf buffer follows its input edge (correlation 0.98) and not its load
(0.01). The heavy nets are where the registers are dense: the net with 23
leaves served 287 registers in 155 by 174 um of the labeler, one with 3
leaves served 32 registers. The tree builder cuts the core into equal
areas, so the spread is geographic. The east half (labeler, runs and blob
store) arrives about 0.3 ns after the west half, and the 118 registers in
the strip below the south macros are the latest (4.83 to 5.17 ns), since
their leaves are reached around the macros. The 1,444 registers behind
clock gates arrive between 4.21 and 4.68 ns, within the ungated range but
for its first 0.15 ns.

Routing adds to the same nets. The leaf nets were 160.7 mm long, 53% on
met1 and 40% on met2, because global routing applies the clock layers only
to the nets above the leaves. The nets above the leaves were 139.1 mm,
81% on met3 and met4. Per routed micron, against the met3 and met4
estimate of 0.232 ohm and 0.171 fF:

============== ========= ============ ============ ==========
Clock nets     Nets      Length (mm)  R (ohm/um)   C (fF/um)
============== ========= ============ ============ ==========
Leaf           1,273     160.7        3.43         0.167
Above leaves   311       139.1        0.61         0.185
Port nets      2         2.6          0.27         0.129
============== ========= ============ ============ ==========

The capacitance agrees on average, but the heavy last-level nets of the
labeler extracted 10 to 30% above the same length estimated (141.8 against
110.5 fF on one), and their edges slowed most. About a third of the clock
nets' capacitance is coupling. The leaf wires' resistance costs no
register more than 17 ps, so the clock estimate was left as it is.

The ``clk_rec`` reset synchronizer's flops stood at (1966, 18) and
(1972, 20) um, next to the ``rst_rec_n`` port at (1975, 0) um, whose input
buffer drives their reset pins, and to ``scan_in[7]``, which enters the
chain at the first stage. The other 127 ``clk_rec`` registers stand at x
3200 to 3400 um, y 850 to 1230 um. ``clk_rec`` has no leaf clustering, and
the tree hung the two flops on last-level nets of 10 and 13 loads whose
buffers stood at (3125, 860) um, about 2 mm of wire away. Their clock
edge was 0.783 ns at ss, and 1.066 ns on the global-route estimate.

3 Fix
=====

Each reset synchronizer is moved into the box of its clock's other
registers after global placement (commit 303992c). The tree builder gets
``clkbuf_8`` leaves and an unbalance ratio of 0.52 (commit 4208e87), which
gives every last-level buffer 6 to 10 leaves. That ratio left one clock
gate's 20 registers 0.45 ns early, so the clock hook then puts clock
buffers ahead of early gates (commit 284c321):

.. code-block:: text

   [INFO FLW-0914] Moved 9 reset synchronizer cells into the box of their clock's registers.
   [INFO FLW-0915] clk_px: 3 clock buffers ahead of 27 gates, ungated registers 4.416 to 4.816 ns

4 Trials
========

Each trial ran the tree step on a copy of the second pass's ``3_place.odb``
with 3 threads. The reset move was made in the tree step's first hook, with
repair and legalization after it, as the placement steps do in the flow.
Trials t0 to t4 and t2g skip timing repair. Figures are from the clock
report on the placement estimate.

===== ====================================== ========== ========== ========== ==========
Trial Tree                                   clk_px     clk_px     clk_rec    clk_rec
                                             skew (ns)  max (ns)   skew (ns)  edge (ns)
===== ====================================== ========== ========== ========== ==========
t0    Second pass settings                   0.596      4.925      0.654      0.833
t1    ``clkbuf_8`` leaves, reset move        0.557      4.905      0.031      0.124
t2    t1 and unbalance ratio 0.52            0.896      4.864      0.040      0.121
t3    ``clkbuf_4`` leaves, reset move        0.908      5.082      0.031      0.124
t4    t2 and ``-balance_levels``             0.896      4.864      0.040      0.121
t2g   t2 and gate buffers                    0.500      4.864      0.040      0.121
===== ====================================== ========== ========== ========== ==========

In t2 the ungated registers spread over 0.40 ns (0.51 in t1), and the gate
of ``u_config/u_gate_min_area`` alone set the minimum at 3.968 ns.

The next table compares the committed settings with the second pass.

================================== ============ ============
Figure                             Second pass  Committed
================================== ============ ============
clk_px skew, tree step, ss         0.596 ns     0.500 ns
clk_px latest register, tree step  4.925 ns     4.864 ns
clk_px skew, tree step, ff         \-           0.201 ns
clk_px skew, global route, ss      0.824 ns     0.732 ns
clk_px latest, global route, ss    5.222 ns     5.215 ns
clk_rec skew, global route, ss     0.705 ns     0.038 ns
clk_rec worst edge, global route   1.066 ns     0.128 ns
Global-route overflow              50           50
WNS after repair, tree step        -0.084 ns    -0.143 ns
Setup and hold buffers of repair   135, 549     167, 478
================================== ============ ============

The global-route rows read the same arrivals with ``estimate_parasitics
-global_routing`` on each ``5_1_grt.odb``. The committed tree step (t5,
with repair) took 24 minutes on 3 threads, the gate buffers about 3 of
them, and its clock figures equal t2g's. The global route of t2g took 32
minutes on 3 threads, on t2g's tree without repair.

5 Not checked
=============

The skew still misses 0.30 ns at ss, and the latest register misses the
4.0 ns insertion limit. On the global-route estimate the latest registers
are now in the west half and in the edge strips behind the macros, and
global routing still adds 0.23 ns to the tree step's 0.500 ns. No trial
was detailed-routed or extracted, so the routed skew of these settings is
not known. The global-route trial ran on a tree without timing repair, and
its WNS is not comparable. The reset move was tried only as an emulation
on the placed database; the placement steps with the move in their hook
were not run. A clock non-default rule, which would cut the coupling on
the heavy nets, was not tried, because neither the tree step nor global
routing can show its effect. The WNS loss of 0.06 ns after repair was not
traced to a path.
