.. ===========================================================================
.. clock_balance.rst
.. Run record: spread of the ungated clock tree
.. ===========================================================================

====================================
Spread of the ungated clock tree
====================================

1 Starting point
================

The release run's clock report at ss failed on the routed block, and the
same tree read as follows at the tree step (``4_cts.odb``, placement
estimate):

.. code-block:: text

   slow   clk_px   register   16270     3.729     3.872     4.262     0.533     0.390     0.300  FAIL
   slow   clk_px   macro         16     3.811     3.981     4.172     0.360     0.299     0.500  FAIL
   fast   clk_px   register   16270     1.388     1.453     1.593     0.205     0.140     0.300  PASS

The 14,826 ungated registers alone reached 3.729 to 4.197 ns. Every figure
below is at ss 1.60 V 100 C, late rise arrival at the clock pin, on the
placement estimate, unless it says otherwise.

2 Cause
=======

Every ungated register passes through nine stages: the port buffer, four
trunk inverters (levels 0 to 2), ``clkbuf_16`` on H-tree levels 3, 5 and
8, and a ``clkbuf_8`` leaf. The next table gives the spread of the
ungated registers' arrivals at the output of each stage, for the tree as
the tree builder left it (before the hook) and after the release run's
hook.

=================== =============== ===============
Stage output        Tree builder    Release hook
=================== =============== ===============
Level 2             0.072 ns        0.103 ns
Level 3             0.083 ns        0.160 ns
Level 5             0.139 ns        0.319 ns
Level 8             0.262 ns        0.421 ns
Leaf                0.359 ns        0.467 ns
=================== =============== ===============

The tree builder matches the H-tree's levels by wire length only. Below
level 5 its nets run wherever the leaf clusters lie: the level-5 nets span
340 to 625 um, and the 256 level-8 nets 130 to 750 um with edges of 0.13 to
0.28 ns, and nothing below them is balanced by delay. The leaf nets drive 2
to 11 registers. So the tree builder alone leaves 0.36 ns, of which
0.28 ns arises below level 3.

The hook then added about 0.1 ns in the trunk. Two gate buffers
(``clkbuf_gate_1`` and ``clkbuf_gate_2``) hung on ``clknet_2_2_0`` and
two more (``clkbuf_gate_3`` and ``clkbuf_gate_4``) on ``clknet_3_4_0``,
so the level-2 branch below ``clkbuf_2_2_0`` (5,108 registers, mean
3.965 ns) came 0.12 to 0.15 ns after the other three (means 3.814 to
3.846 ns). The twins of the last-level split join the level-5 net of the
buffer they split, and on ``clknet_5_16_0`` (18 loads, 10 of them twins,
654 um) the stage took 0.645 ns with a 0.461 ns edge, where its
neighbours took 0.47 to 0.55 ns. The gate tree
that the tree builder made for the clock gates was left behind when the
gates moved onto the register tree. It kept two delay buffers and a dummy
load at ``(2674, 817)`` um on the port buffer's net, which spanned 1,836 um
with a 0.557 ns edge, and every sink paid for it.

The extremes of the release tree step trace as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Sink
     - Arrival
     - Path below level 2
   * - Earliest register, ``u_tetra_ref/stage2_bank[0]``
     - 3.729 ns
     - ``clkbuf_3_0_0`` (4 loads), ``clkbuf_5_0_0`` (10 loads, 480 um), a
       second-round twin (2 loads, 79 um), a leaf with 5 registers
   * - Latest register, ``u_config/gain_shadow[62]``
     - 4.262 ns
     - ``clkbuf_2_2_0`` (4 loads), ``clkbuf_3_4_0`` (6 loads),
       ``clkbuf_gate_3`` (15 gates), the ``tol[7]`` gate and two
       ``clkbuf_16`` of its own tree
   * - Latest ungated register, ``u_tolerance/line[4]``
     - 4.197 ns
     - the ``clkbuf_2_2_0`` branch, leaf ``clkbuf_leaf_1707``
   * - Latest SRAM pin, ``u_line_buffer`` ``clk0``
     - 4.172 ns
     - ``clkbuf_5_16_0`` (18 loads, 654 um, 0.461 ns edge), a twin
       (248 um), a leaf with 9 loads over 127 um

3 Fix
=====

The hook now changes the tree as follows:

- The emptied gate tree is removed (``clock_trunk.tcl``): every clock
  buffer below a port whose cone reaches no sink goes with its cone. The
  port buffer's net shrinks to 1,045 um, and the trunk root's output
  comes 0.27 ns earlier.
- The last-level split is dropped, so no twin loads a level-5 net.
- Each SRAM clock pin gets a ``clkbuf_8`` of its own beside the pin, fed
  from the last-level net whose nearest load is closest
  (``clock_post.tcl``), in place of a shared leaf net up to 250 um away.
- A new step (``clock_balance.tcl``) gives each branch whose latest sink
  comes early a smaller driver, one size at a time (``clkbuf_16`` to
  ``clkbuf_8``, ``clkbuf_4``, ``clkbuf_2``), first on the last-level
  buffers and then on the leaves, in three rounds each. A step is taken
  back where the branch's latest sink passes the latest sink of its clock,
  where a register's edge passes 0.20 ns or where the resized buffer's
  loads see more than 0.30 ns. The wire estimate is made again after each
  round of swaps.
- The buffers ahead of early gates (``clock_gates.tcl``) now run after the
  balance, so that they compare the gates with the balanced registers.

4 Trials
========

Each trial ran the hook's steps in one openroad session on a tree that
the flow's own tree step had built from a copy of the release run's
``3_place.odb`` (tree builder, port buffers and SRAM pins, 1 thread),
without timing repair, and was measured with the project's clock report.
Trial t0, with the release run's scripts, gave exactly the release run's
tree-step figures, so timing repair does not move the clock figures.

===== ============================================ ============== ============== =======
Trial Change                                       Registers      Ungated        Skew
===== ============================================ ============== ============== =======
t0    Release scripts                              3.729-4.262    3.731-4.197    0.533
t3g   Emptied gate tree removed, no split, SRAM    3.446-3.971    3.446-3.923    0.524
      pins on their own leaves, before the balance
t4    t3g and a balance that kept steps which      3.368-3.971    3.491-3.906    0.602
      made a branch earlier
t5    t4 and the gate buffers again                3.491-3.971    3.491-3.906    0.480
t6    t3g, the committed balance, then the gate    3.464-3.971    3.464-3.912    0.507
      buffers
===== ============================================ ============== ============== =======

The first balance trials read the arrivals after a cell swap without a new
wire estimate, and the estimate made afterwards put the latest register
0.13 ns past the target. The balance now estimates again after each round.
In t4 the leaves of the ``u_gate_min_peak`` gate went to ``clkbuf_2`` and
its registers came 0.08 ns earlier, at 3.368 ns, because a small buffer on
a light load is faster. The balance now takes back every step that makes
its branch earlier. Of the leaves in t4, 1,895 of 2,119 ended as
``clkbuf_4``, where a further step broke an edge bound or overshot. So the
balance narrows the ungated spread only from 0.476 ns to 0.414 ns (t4) and
0.448 ns (t6). The SRAM pins' own leaves brought their edge at tt from
172.0 ps to below 141 ps, but they added up to 380 um to two last-level
nets (``clknet_8_170`` grew from 638 to 1,016 um), and the latest ungated
register came at 3.923 ns, against 3.859 ns without them.

5 Results
=========

The flow's own tree step then ran on the new scripts (run ``cts``) from a
copy of the release run's ``3_place.odb``, with its timing repair, on 2
threads in 16 min. Its hook reported:

.. code-block:: text

   [INFO FLW-0957] 9 clock buffers without a sink removed
   [INFO FLW-0956] clk_px: latest sink 3.962 ns before balance
   [INFO FLW-0955] 172 size steps on 287 last-level buffers
   [INFO FLW-0955] 1752 size steps on 2119 leaf buffers
   [INFO FLW-0915] clk_px: 4 clock buffers ahead of 27 gates, ungated registers 3.468 to 3.910 ns

The next table compares the release run's tree step with trial t5 and
with run ``cts``.

=================================== ============ ============ ============
Figure                              Release      t5           cts
=================================== ============ ============ ============
clk_px registers, ss                3.729-4.262  3.491-3.971  3.469-3.971
clk_px register skew, ss            0.533 ns     0.480 ns     0.502 ns
clk_px SRAM pins, ss                3.811-4.172  3.444-3.775  3.480-3.794
clk_px registers, ff                1.388-1.593  1.309-1.490  1.285-1.490
clk_px register skew, ff            0.205 ns     0.181 ns     0.205 ns
clk_rec register skew, ss           0.031 ns     0.031 ns     0.031 ns
Clock pins over 150 ps at tt        5 (SRAM)     0            0
Worst clock pin edge at tt          172.0 ps     141.4 ps     141.4 ps
=================================== ============ ============ ============

The tt rows count the register and SRAM clock pins of both clocks on the
placement estimate. In the release run the SRAM pins reached 172.0 ps
(``u_line_buffer`` ``clk1``) and the registers 141.4 ps
(``u_config/min_area[0]``, unchanged by this work). The latest register
of run ``cts`` is ``u_config/gain_shadow[62]`` (3.971 ns) behind the
``tol[7]`` gate, as in the release run. The earliest is
``u_labeler/summary_data[20]`` (3.469 ns), whose leaf
(``clkbuf_leaf_808``, 7 registers over 119 um) stayed ``clkbuf_8`` and
whose last-level buffer stayed ``clkbuf_16``. Its timing repair ended at -0.393 ns WNS and
-3.1 ns TNS on 10 endpoints, with 562 hold buffers, where the release run's
ended at -0.340 ns, -3.1 ns, 12 endpoints and 587 hold buffers.

6 Tree step to routed block
===========================

On the release run, each clock pin's arrival at the tree step was compared
with the routed and extracted block of the clock report (``slow.spef``).
Routing moved the registers by -0.047 to +0.357 ns (median +0.044 ns, 90th
percentile +0.137 ns), almost all of it above the leaf buffers (leaf stage
at most +0.127 ns, median +0.002 ns). The change does not follow the
tree-step arrival (correlation 0.05): the latest routed registers, in
``u_tetra_scan`` next to ``u_table_scan_0`` and in the labeler's line
read, stood at 4.01 ns at the tree step. The report's figures moved as
follows.

=================================== ============ ============ ==========
Figure                              Tree step    Routed       Change
=================================== ============ ============ ==========
clk_px register skew, ss            0.533 ns     0.639 ns     +0.106
clk_px latest register, ss          4.262 ns     4.373 ns     +0.111
clk_px earliest register, ss        3.729 ns     3.734 ns     +0.005
clk_px latest SRAM pin, ss          4.172 ns     4.379 ns     +0.207
clk_px register skew, ff            0.205 ns     0.242 ns     +0.037
Worst register clock edge, tt       141.4 ps     165.9 ps     +24.5
=================================== ============ ============ ==========

The routed tt figure is sign-off's own. So the tree step needs about
0.11 ns of margin on skew and insertion delay
at ss, 0.21 ns on the SRAM pins and 25 ps on the tt clock edge: a skew of
at most 0.19 ns, a latest register by 3.89 ns and a latest SRAM pin by
3.79 ns.

7 Not checked
=============

The register skew still misses 0.30 ns at the tree step (0.502 ns), and
with the routing change of section 6 the latest register (3.971 ns) would
also miss 4.0 ns once routed, so the fault stays open. The insertion
delay, the SRAM pins and the tt clock edge now pass at the tree step. What
is left is the spread below level 5, which smaller drivers on the last two
levels cannot take up within their edge bounds, and the configuration
gates behind ``clkbuf_gate_3``. Delay inserted ahead of early last-level
buffers, or leaf clusters sized by delay, were not tried. The new tree was
not routed or extracted, so its routed skew and the effect of the
``clkbuf_4`` leaves on routing are not known. The split between the
effect of the emptied gate tree and that of dropping the twins was not
measured separately. The setup and hold paths after the repair of run
``cts`` were not compared path by path with the release run's.

8 Delay buffers
===============

8.1 What was left
-----------------

In run ``cts`` the spread lay between branches, not within them. Below
each last-level buffer the registers of trial t6 spread by 28 ps at the
median and 106 ps at most, so a buffer ahead of a whole branch can take up
most of the 0.50 ns. The latest registers were the configuration gates
behind ``clkbuf_gate_3``. Their path below ``clknet_3_4_0`` took 1.56 ns:
the gate buffer 0.44 ns (15 gates, fed by a 0.30 ns edge), the gate 0.38 ns
and two ``clkbuf_16`` of 0.31 and 0.34 ns. The balance took that 3.971 ns
as the target of every register, so it slowed ungated leaves up to
3.912 ns, on ``clknet_8_170``, which also carried two of the SRAM leaves.

8.2 Fix
-------

- ``clock_post.tcl``: a last-level net takes one SRAM leaf at most. The
  ``u_line_buffer`` ``clk1`` leaf moved from ``clknet_8_170`` to
  ``clknet_8_152``, and the latest ungated register before the balance
  came at 3.891 ns in place of 3.923 ns.
- ``clock_trunk.tcl``: a gate buffer whose latest register comes after the
  latest ungated register takes the input net of its driver and moves
  beside that driver, so that the upper net gets no new wire.
  ``clkbuf_gate_1`` and ``clkbuf_gate_3`` move onto ``clknet_2_2_0``, and
  their gates come early.
- ``clock_balance.tcl``: every sink's target is the latest arrival of its
  clock and kind, register or SRAM pin. In rounds, a ``clkbuf_2``
  (``clock_delay_<n>``, net ``clknet_delay_<n>``) goes beside the topmost
  clock cell of each branch whose sinks all lead their targets by at least
  one buffer's delay. That delay is read as the change in the branch's
  slack, 0.12 to 0.14 ns, where the buffer's own delay is 0.24 to 0.46 ns,
  because the buffer also sharpens the edge at the cell it drives. A
  buffer that pushes a sink past its target is taken out, and the size
  steps of section 3 then take up the rest. Both steps check the kept
  changes again after each removal, since a removal loads the net above.

8.3 Trials
----------

Each trial ran the hook's steps in one openroad session, 1 thread, from a
tree that the flow's tree step had built from a copy of the release run's
``3_place.odb`` with the port buffers and the new SRAM leaves, without
timing repair. Each was measured with the clock report at ss and ff on the
placement estimate and with the clock pin edges at tt. The next table
gives the clk_px figures at ss and the count of clock pins over 150 ps at
tt.

===== ========================================= ============ ======== ============ =============
Trial Change                                    Registers    Skew     SRAM pins    Over 150 ps
===== ========================================= ============ ======== ============ =============
cts   Scripts of section 3 (flow run)           3.469-3.971  0.502    3.480-3.794  0
tA    Root of each gate's own tree removed      stopped      -        -            -
tB    Gate trees of one level, delay buffers    3.620-3.917  0.297    3.572-3.806  300
tC    Gate buffers one level up, delay buffers  3.661-3.866  0.205    3.618-3.781  0
      counted by slack change
===== ========================================= ============ ======== ============ =============

In tA each configuration gate drove the wire to its two fanout buffers
itself and took 0.71 ns, so the latest register came at 4.151 ns before
the balance. The trial stopped in the second round of delay buffers on a
reused instance name. In tB the configuration registers hung on the root
of their gate's tree, and 300 of their clock pins reached 214.4 ps at tt.
Its delay buffers were counted by their own delay, so branches up to
0.29 ns early took none, and its latest register passed the target by
0.026 ns after undone size steps had loaded the nets above. Trial tC is
the committed state. It added 495 delay buffers in six rounds, of which
703 more were tried and taken out.

8.4 Results
-----------

The flow's own tree step then ran on the final scripts (run ``cts2``) from
a copy of the release run's ``3_place.odb``, with its timing repair, on 2
threads in 26 min, of which the hook with its repair took 21 min (12 min
in run ``cts``). Its hook reported:

.. code-block:: text

   [INFO FLW-0949] clkbuf_gate_1: gates 0.131 ns late, moved up to clknet_2_2_0_clk_px_regs
   [INFO FLW-0949] clkbuf_gate_3: gates 0.071 ns late, moved up to clknet_2_2_0_clk_px_regs
   [INFO FLW-0956] clk_px: latest register 3.844 ns before balance
   [INFO FLW-0956] clk_px: latest macro 3.784 ns before balance
   [INFO FLW-0960] 495 delay buffers ahead of early branches
   [INFO FLW-0955] 142 size steps on 529 last-level buffers
   [INFO FLW-0955] 1214 size steps on 2119 leaf buffers
   [INFO FLW-0915] clk_px: 0 clock buffers ahead of 27 gates, ungated registers 3.667 to 3.843 ns

The next table compares the release run's tree step with runs ``cts`` and
``cts2``. Every figure is on the placement estimate.

=================================== ============ ============ ============
Figure                              Release      cts          cts2
=================================== ============ ============ ============
clk_px registers, ss                3.729-4.262  3.469-3.971  3.661-3.866
clk_px register skew, ss            0.533 ns     0.502 ns     0.205 ns
clk_px SRAM pins, ss                3.811-4.172  3.480-3.794  3.618-3.781
clk_px registers, ff                1.388-1.593  1.285-1.490  1.369-1.444
clk_px register skew, ff            0.205 ns     0.205 ns     0.075 ns
clk_rec register skew, ss           0.031 ns     0.031 ns     0.031 ns
Clock pins over 150 ps at tt        5 (SRAM)     0            0
Worst clock pin edge at tt          172.0 ps     141.4 ps     141.4 ps
Setup WNS after repair              -0.340 ns    -0.393 ns    -0.375 ns
Setup TNS after repair              -3.1 ns      -3.1 ns      -3.3 ns
Failing setup endpoints             12           10           11
Hold buffers                        587          562          685
=================================== ============ ============ ============

The latest register of run ``cts2`` is ``u_tolerance/active_gain[13]``
(3.866 ns) behind two delay buffers and ``clkbuf_gate_0``, 0.022 ns past
the target of 3.844 ns, which the last size steps and legalization
moved. The earliest is ``u_config/min_area[17]`` (3.661 ns), whose gate
branch kept no delay buffer: each one tried on it passed the target and
was taken out. The figures match trial tC to 1 ps. The hold repair added
98 buffers more than in the release run and 123 more than in run ``cts``.

8.5 Not checked
---------------

The register skew at the tree step (0.205 ns) passes the 0.30 ns limit
but misses the 0.19 ns that section 6 asks for to pass once routed. The
latest register (3.866 ns) and the latest SRAM pin (3.781 ns) are within
3.89 and 3.79 ns. Routing has not been run on the new tree, so its routed
skew, insertion delay and tt clock edge are not known, nor whether the
495 delay buffers change the routing change of section 6. Their clock
power and the area they add were not measured. The guess of a delay
buffer's effect is a mean, so about half of the buffers tried in rounds 1
to 3 were taken out again. A guess per kind of cell driven, or a delay
buffer on a branch below a rejected one, may close the rest and has not
been tried. The trials started from a tree built with the new
``clock_post.tcl``, and ``clock_gates.tcl`` added no buffer in any of them.
The cause of the extra hold buffers was not traced, and the setup and hold
paths after the repair were not compared path by path with the release
run's.
