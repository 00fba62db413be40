.. ===========================================================================
.. clock_trial2.rst
.. Run record: clock tree trunk and insertion delay
.. ===========================================================================

=====================================
Clock tree trunk and insertion delay
=====================================

1 Starting point
================

The committed tree step (trial t5 of the clock tree skew record) gave, on
the placement estimate:

.. code-block:: text

   slow   clk_px   register   16271     4.365     4.535     4.864     0.500     0.329     0.300  FAIL
   slow   clk_px   macro         16     4.502     4.659     4.817     0.316     0.282     0.500  FAIL
   fast   clk_px   register   16271     1.585     1.678     1.787     0.201     0.109     0.300  PASS

Every figure below is at ss 1.60 V 100 C, late rise arrival at the
register clock pin, on the placement estimate, unless it says otherwise.

2 Cause
=======

The earliest register arrives at 4.365 ns, so the 4.0 ns insertion limit
is missed by the stages ahead of the leaves and not by the spread. Every
ungated register passes through ten ``clkbuf_16``: the port buffer, the
buffer that the tree builder puts at the register tree's root
(``clkbuf_regs_0_clk_px``), the H-tree root 6 um away from it, two
buffers on the first level, one each on levels 2, 3, 5 and 8, and the leaf.
At ss a ``clkbuf_16`` costs 0.26 ns with no load and 0.37 to 0.50 ns on
the tree's nets. The path to one register of the labeler reads:

.. code-block:: text

   clk_px_port_buffer27110/X     clkbuf_16  ( 1892.9,   12.2) out 0.738 slew 0.374
   clkbuf_regs_0_clk_px/X        clkbuf_16  ( 1708.9,  901.7) out 1.137 slew 0.059
   clkbuf_0_clk_px_regs/X        clkbuf_16  ( 1706.6,  907.2) out 1.511 slew 0.243
   clkbuf_1_1_0_clk_px_regs/X    clkbuf_16  ( 2058.5,  901.7) out 1.921 slew 0.163
   clkbuf_1_1_1_clk_px_regs/X    clkbuf_16  ( 2467.0,  953.3) out 2.329 slew 0.209
   clkbuf_2_3_0_clk_px_regs/X    clkbuf_16  ( 2531.9, 1274.3) out 2.782 slew 0.239
   clkbuf_3_7_0_clk_px_regs/X    clkbuf_16  ( 2778.4, 1252.5) out 3.264 slew 0.261
   clkbuf_5_30_0_clk_px_regs/X   clkbuf_16  ( 2793.2, 1266.2) out 3.744 slew 0.246
   clkbuf_8_246__f_clk_px_regs/X clkbuf_16  ( 2832.7, 1285.1) out 4.126 slew 0.128
   clkbuf_leaf_797_clk_px_regs/X clkbuf_8   ( 2872.5, 1296.0) out 4.415 slew 0.093

The trunk's levels down to level 2 drive two to four loads each, where a
``clkinv_16`` costs about 0.3 ns (Liberty table at 0.22 ns input slew and
0.23 pF). The tree builder offers no inverter trunk and no stronger clock
buffer than ``clkbuf_16``, and with fewer or larger leaf clusters the tree
keeps its eight levels (trial G of the trial global route record).

The clock gates sit on a tree of their own, which the tree builder matched
to the register tree with chains of ``delaybuf_*`` buffers, 0.25 to 0.49 ns
each. Two of them, between the port buffer and the gate tree's root, lie on
the path of every gated register.

The spread of the ungated registers (4.417 to 4.814 ns) is made on the last
level, as the skew record found. The latest last-level nets span 560 to
886 um with 0.29 to 0.32 ns edges, against 130 to 175 um and 0.13 ns in
the labeler, where the earliest registers are.

3 Fix
=====

A new part of the tree step's hook (``flow/lib/clock_trunk.tcl``) runs
after the SRAM clock pins join the register tree and before the gate
buffers:

- ``clkbuf_regs_0_clk_px`` is removed, and the H-tree root and the next
  three levels (nine buffers) become ``clkinv_16``. An even number of
  inverting levels keeps the clock edge of every register. The step checks
  that no sink hangs within those levels.
- A gate tree delay buffer is removed where every register below it stays
  after the earliest ungated register. Topmost buffers go first, and
  arrivals are read again after each round.
- A gate tree delay buffer is also removed where a gate comes out up to
  one gate buffer (0.25 ns) early, and the gate buffers then act on any
  gate that leads the ungated registers, as long as its latest register
  stays behind theirs (trial c2).
- A last-level buffer whose latest register comes more than 0.30 ns after
  the earliest ungated register gets a twin at its own place, which drives
  the far half of its leaves (split at the median along the longer axis),
  in two rounds.

.. code-block:: text

   [INFO FLW-0917] 9 trunk buffers made sky130_fd_sc_hd__clkinv_16, in 4 levels
   [INFO FLW-0918] 6 gate tree delay buffers removed
   [INFO FLW-0919] 13 last-level buffers split
   [INFO FLW-0915] clk_px: 3 clock buffers ahead of 27 gates, ungated registers 3.737 to 4.081 ns

The clock report of trial c2 reads:

.. code-block:: text

   slow   clk_px   register   16271     3.735     3.853     4.084     0.349     0.231     0.300  FAIL
   slow   clk_px   macro         16     3.822     3.957     4.048     0.226     0.195     0.500  FAIL
   slow   clk_rec  register     129     2.124     2.140     2.168     0.044     0.028     0.300  PASS
   fast   clk_px   register   16271     1.362     1.443     1.525     0.164     0.083     0.300  PASS

4 Trials
========

Trials e1 to e3 ran in one openroad session each (3 threads) on copies of
the earlier trials' tree step databases without repair: t2g (committed
tree and gate buffers) for e1 and e2, t2 (committed tree before the gate
buffers) for e3. Their figures come from the same arrivals as the clock
report, split into ungated and gated registers. Trials c1 and c2 ran the
tree step of the flow with repair on a copy of the second pass's ``3_place.odb``, with
the reset synchronizer move in its first hook as in the skew record, and
their figures come from the clock report.

The next table gives ``clk_px`` register arrivals in ns.

===== ======================================== ============= ============= ============= ======= =======
Trial Change                                   Ungated       Gated         Macros        Skew    Latest
===== ======================================== ============= ============= ============= ======= =======
base  Committed tree and gate buffers (t2g)    4.417-4.814   4.365-4.871   4.504-4.819   0.507   4.871
e1    Root buffer removed, 4 trunk levels      3.551-3.952   4.420-4.926   3.639-3.957   1.375   4.926
      inverted
e2    e1 and the two shared gate tree delay    3.737-4.138   3.858-4.364   3.825-4.143   0.627   4.364
      buffers removed by hand
e3    Complete step, then gate buffers (t2)    3.735-4.069   3.785-4.151   3.822-4.048   0.416   4.151
e4    e3, delay buffers removed where a gate   3.735-4.069   3.627-4.071   3.822-4.048   0.444   4.071
      comes out up to 0.25 ns early
===== ======================================== ============= ============= ============= ======= =======

In e2 the port buffer drives the wire to the gate tree's root itself, and
its edge slows from 0.42 to 0.57 ns, which costs every register about
0.09 ns. The gate buffers of the committed flow found no early gate in e3.
In e4 the branch of the latest gate lost its delay buffers, but three gates
(``u_tolerance/u_gate_active`` with 320 registers, ``tol[9]``, ``tol[8]``)
came out 0.03 to 0.11 ns ahead of the earliest ungated register, less than
the half buffer delay at which the gate buffers then acted. Trial c2 takes
the e4 setting, and the gate buffers act on any gate that leads the
ungated registers as long as its latest register stays behind theirs.

The clock reports of c1, c2 and the committed tree step compare as
follows. The committed figures are trial t5's.

================================== ============ ============ ============
Figure                             Committed    c1           c2
================================== ============ ============ ============
clk_px register skew, ss           0.500 ns     0.416 ns     0.349 ns
clk_px latest register, ss         4.864 ns     4.151 ns     4.084 ns
clk_px earliest register, ss       4.365 ns     3.735 ns     3.735 ns
clk_px macro offset, ss            0.282 ns     0.193 ns     0.195 ns
clk_px latest macro pin, ss        4.817 ns     4.048 ns     4.048 ns
clk_px register skew, ff           0.201 ns     0.176 ns     0.164 ns
clk_rec register skew, ss          0.040 ns     0.044 ns     0.044 ns
WNS after repair                   -0.143 ns    -0.159 ns    -0.159 ns
TNS after repair                   -1.2 ns      -3.2 ns      -3.2 ns
Setup and hold buffers of repair   167, 478     175, 371     175, 355
Tree step time, 3 threads          24 min       16 min       20 min
================================== ============ ============ ============

5 Not checked
=============

At the tree step the skew still misses 0.30 ns by 0.049 ns and the latest
register misses 4.0 ns by 0.084 ns. The macro rows fail on insertion delay
only (4.048 ns). The ungated registers alone spread over 0.334 ns in e3,
from the labeler's short last-level nets (3.735 ns) to the strip below the
south macros and a group around (2,100, 450) um (4.02 to 4.07 ns). Half of the
registers arrive more than 0.30 ns before the latest one, so delay buffers
ahead of the early leaves would have taken about a thousand buffers and were
not tried. The split of the last level was not tuned (twin place, more than
two parts), and ``clkinv_8`` on some trunk levels was not tried.

No trial was global-routed, detailed-routed or extracted, so the routed
skew of these settings is not known. On the committed tree, global routing
added 0.23 ns of skew and extraction 0.46 ns (clock tree skew record),
mostly on the last-level nets, which this step shortens only where it
splits them. Setup after repair lost 0.016 ns of WNS and 2.0 ns of TNS
against the committed tree step, and the loss was not traced to a path.
The placement steps with the reset synchronizer move were not run; each
trial moved it in the tree step's first hook.
