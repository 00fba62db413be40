.. ===========================================================================
.. clock_routed.rst
.. Run record: routed clk_px tree against its estimate
.. ===========================================================================

======================================
Routed clk_px tree against its estimate
======================================

1 Question
==========

The whole run of 7ba1a42 (``runs/closure3.rst``) read clk_px register
insertion at ss from 3.947 to 4.550 ns on the routed block (skew 0.602 ns
against 0.30), where the tree step's own placement estimate had given
3.973 to 4.165 ns for ungated registers. This record reads where the
routed tree gains the difference. No flow setting was changed and nothing
was routed for it.

2 Method
========

Three OpenSTA sessions walked the clk_px tree from its port and listed
each stage of the path to every register clock pin (cell delay, wire
delay, input slew, load), and each clock net's routed length per layer
from its odb wires against the half-perimeter of its pins:

* the repaired routed database of that run with sign-off's own ss SPEF;
* the tree step's database (``4_cts.odb``) on the placement estimate, with
  the flow's layer RC (clock wires 0.232 ohm/um and 0.171 fF/um);
* the routed database on the same placement estimate, to separate the
  cells that legalization moved after the tree step from the parasitics.

The SRAMs have typical views only, so their clock pins were timed at tt in
the ss sessions, and those figures are estimates. The routed session
agrees with the project's clock report within 13 ps (3.951 to 4.563 ns).

3 Results
=========

Register arrivals at ss, in ns:

================================= ====== ====== ====== ====== ============
Session                           Min    Mean   Max    Skew   SRAM pins
================================= ====== ====== ====== ====== ============
Routed, sign-off ss SPEF          3.951  4.195  4.563  0.612  4.003-4.388
Tree step, placement estimate     3.970  4.111  4.188  0.217  3.970-4.109
Routed netlist, placement est.    3.991  4.143  4.231  0.240  4.009-4.174
================================= ====== ====== ====== ====== ============

The clock cells are the same in both databases (none added, removed or
resized), and 160 of them moved in legalization. Those moves add
0.032 ns to the mean, and the routed parasitics add 0.052 ns to the mean
and 0.338 ns to the latest 1% of registers (163, from 4.455 ns). The
earliest 1% (to 4.019 ns) moved by -0.020 ns.

Growth per register from the tree step to the routed tree, by stage, in ns
(cell delay and wire delay):

========================== =============== =============== ===============
Stage                      All registers   Latest 1%       Earliest 1%
========================== =============== =============== ===============
Trunk, levels 0 to 2       +0.022 / -0.012 +0.047 / -0.010 -0.013 / -0.016
H-tree, levels 3 to 7      +0.045 / -0.002 +0.100 / +0.029 +0.026 / -0.007
Last level                 +0.019 / 0.000  +0.111 / +0.012 0.000 / -0.001
Delay buffers              +0.012 / -0.001 +0.027 / -0.001 +0.005 / -0.001
Gated branches             +0.001 / 0.000  0.000 / 0.000   0.000 / 0.000
Leaf                       +0.006 / 0.000  +0.056 / 0.000  -0.005 / 0.000
Sum                        +0.084          +0.363          -0.020
========================== =============== =============== ===============

The growth is cell delay. The H-tree and last-level clkbuf_16 stages
drive more wire than the estimate gave them, so their edges are slower
and the next stage is slower again. The gated branches and the leaf wires
add almost nothing.

Clock nets by driver, routed on the ss SPEF (length ratio against the
pins' half-perimeter, capacitance ratio against the tree step's estimate):

================= ====== ========== ================== ============ =====
Driver            Nets   Routed um  met1/met2/met3/met4 Routed/HPWL C
================= ====== ========== ================== ============ =====
Trunk             9      6,165      1 / 1 / 78 / 21 %  1.02         1.04
H-tree            40     28,954     1 / 4 / 52 / 43 %  1.43         1.12
Last level        256    81,015     4 / 11 / 51 / 35 % 1.38         1.19
Leaf              1,942  154,456    58 / 37 / 5 / 0 %  1.33         0.98
Gated branches    183    46,195     20 / 38 / 29 / 12 % 1.55        1.00
================= ====== ========== ================== ============ =====

4 Causes
========

Two causes make the late branch:

* Last-level nets routed round an SRAM. Fourteen last-level nets cross a
  macro, and the macros block met1 to met4, the block's top layer. These
  nets are 1.50 times their estimated length at the median and 2.24 times
  at most, with up to 0.313 pF against 0.142 estimated
  (``clknet_8_140`` over the line buffer, 1,430 um routed for 610 um of
  half-perimeter). 86 of the 163 latest registers lie behind such a net,
  and none of the earliest. The 240 read data capture registers in the
  strips beside the macros arrive at 4.21 to 4.52 ns routed, against
  4.05 to 4.15 ns at the tree step.
* Coupling in the labeler's branch. Nets above the leaves take the default
  rule (only the 64 root and gate nets have double spacing), and coupling
  is 35% of their wire capacitance at the median and 45 to 49% at the
  90th percentile. In the labeler branch they carry 0.205 to 0.230 fF/um
  against the estimate's 0.171.

A single per-micron value in the estimate does not restore the balance:
with 0.186 fF/um the tree step's mean reads 4.230 ns (routed 4.195) but
its skew stays 0.221 ns.

The 13 clock pins over 150 ps at tt lie on two nets. Three are on
``clknet_leaf_1903_clk_px_regs`` (166.7 to 166.9 ps, 117 ps at the tree
step), a clkbuf_8 leaf whose three registers spread over 232 um in x,
routed 422 um for 281 um of half-perimeter, which fits the tree hook's
move of registers from trunk nets to their nearest leaf net without a
distance bound (the log does not name the moved registers, so this is not
confirmed). Ten are on the last net of the ``u_config/min_area`` gate's own
tree (155.4 to 156.1 ps), which drives its ten registers over 500 um in x
without leaf buffers.

5 Next changes
==============

None of these was built or run:

* Clock each read data strip from a buffer on its own side of the macro,
  so that no last-level net spans an SRAM.
* Give the H-tree and last-level nets the double-spacing rule that the
  root nets have, and estimate clock wires at about 0.186 fF/um, which
  the routed nets carry on average. The effect on the labeler's hot spot
  was not checked.
* Bound the distance of a register moved from a trunk net to a leaf net,
  and give the min_area gate's tree leaf buffers.
