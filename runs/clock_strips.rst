.. ===========================================================================
.. clock_strips.rst
.. Run record: clk_px strip buffers, gate leaves and clock wire rule
.. ===========================================================================

=====================================================
clk_px strip buffers, gate leaves and clock wire rule
=====================================================

1 Question
==========

The routed clk_px tree of the run of 7ba1a42 read 0.602 ns of register
skew and 4.550 ns of insertion at ss, against 0.30 and 4.0 ns, where its
tree step had estimated 0.217 ns. The routed tree reading
(``runs/clock_routed.rst``, section 5) named four changes. This record
builds them in the tree hook and judges them at the tree step and at
global route, on the placement of the whole run of 7751ef4.

2 Changes
=========

The hook (``flow/dsu/clock.tcl``) now makes these changes to the built
tree, each found by query:

* Read data strips (``flow/lib/clock_strips.tcl``). Each read data region
  of the placement is a strip between an SRAM and the core edge, holding
  the port 1 capture registers and the port 1 clock pin's own leaf. Every
  leaf that lies in a strip with all its sinks hangs on a ``clkbuf_16`` of
  that strip, placed over the side channel at the strip's nearer end. The
  strip buffer joins the level-5 net that fed the strip's leaves before
  and reaches it through the channel, so that the strip keeps its depth in
  the tree. On this placement every strip's sinks already had leaves of
  their own in the strip (5 or 6, with the SRAM pin's leaf), so no new
  leaf was needed. The feeds added 426 to 685 um to eight level-5 nets.
* Trunk registers (``flow/lib/clock_trunk.tcl``). A register that the tree
  builder hangs on a trunk net moves to the leaf net with the nearest
  sink only when that sink is within 50 um, the tree builder's cluster
  diameter. A register further out gets a ``clkbuf_8`` leaf of its own.
* Gate leaves (``flow/lib/clock_trunk.tcl``). Every net below a clock gate
  whose register clock edges pass 0.20 ns at ss on the estimate, the
  balance's own bound, gets a ``clkbuf_8`` leaf for each run of registers
  within 100 um in x. This now runs before the gates are moved onto the
  register tree, so that the gate moves count the leaf's delay. Only the
  ``u_config/min_area`` gate's net qualified (10 registers, 0.206 ns), and
  it got three leaves.
* Clock wire rule (``flow/dsu/clock.tcl``). Every clock net two or more
  levels above the register leaves takes the tree builder's double-spacing
  rule (``CTS_NDR_0``), which only the 66 root and gate nets had: on this
  tree 188 more nets, the H-tree, the strip feeds and the delay buffers
  ahead of them. The last-level nets keep the default rule (section 5).

The clock wire estimate was left at the layer table's 0.171 fF/um at ss.
The routed tree reading found that 0.186 fF/um, the mean of the routed
clock nets, moved the tree step's mean past the routed mean (4.230
against 4.195 ns) and left its skew at 0.221 ns, so it does not narrow
the gap that matters. The nets that now take the rule fit it least: the
trunk nets, which had the rule in that run, carried 1.04 times their
estimated capacitance at 1.02 times their half-perimeter, about
0.174 fF/um. The estimate holds one value for every clock net, so no
reading supports the higher value, and it was not built.

3 Method
========

The base variant's results, objects and logs up to placement
(``3_place.odb``) of the run of 7751ef4 were copied into a build of its
own, and the flow's tree step (``do-cts``) and global route
(``do-5_1_grt``) ran there from that placement at 4 threads, first with
the scripts of commit aab9958, which gave the rule to every clock net
that drives only clock buffers and inverters (703 more nets). The whole
run's own ``4_cts.odb`` and ``5_1_grt.odb``, from the same placement and
the scripts of 7751ef4, are the reference.

Every figure below comes from an OpenSTA session on the database with
the committed functional constraints and the tree built: ss views with
the flow's layer RC, on the placement estimate for the tree step and on
the global-route estimate from the database's guides for global route,
and a tt session for the clock pin edges. Register arrivals are late rise
arrivals at the clock pins. A register is gated when a clock gate lies on
its clock path. The SRAMs have typical views only, so the SRAM pin figures
are estimates. The project's clock report gave the same register figures
at the tree step. Guide length is the sum over a net's guide boxes of the
box's long side less its short side.

Two more global routes judged the wire rule alone. Each started from the
tree-step database of aab9958 with the rule changed in the database,
since the placement estimate ignores the rule and the tree step would be
the same: run ``nondr`` with the rule only on the 66 nets that the tree
builder gave it, and run ``upper`` with the committed rule, which the
hook's own code applied to that database (188 more nets). The committed
scripts (commit cf37e0b) then ran the flow's tree step and global route
once more from the same placement, in 21 and 19 minutes. They gave the
tree step of aab9958 and the global route of run ``upper`` to the last
digit (wirelength 7,247,021 um, the flow's report -1.279 ns and
-183.1 ns), so the ``upper`` column is the committed flow's own.

4 Results
=========

4.1 Tree step
-------------

The next table gives the tree step on the placement estimate at ss, with
the clock pin edges at tt.

=================================== ========================= =========================
Figure                              Run of 7751ef4            Changes
=================================== ========================= =========================
Ungated registers, min/mean/max     3.667 / 3.801 / 3.883     3.799 / 3.942 / 4.015
Ungated register skew               0.216 ns                  0.216 ns
Gated registers, min/mean/max       3.704 / 3.759 / 3.843     3.833 / 3.955 / 4.002
Gated register skew                 0.139 ns                  0.169 ns
All registers, skew                 0.216 ns                  0.216 ns
Clock report (ss, insertion 4.0)    PASS                      FAIL (4.015 ns)
SRAM clock pins (estimate)          3.636 to 3.774            3.786 to 3.915
Latest strip register               3.845 ns                  3.977 ns
Register skew at ff                 0.073 ns                  0.087 ns
Clock buffers (delay buffers)       3,074 (626)               2,871 (412)
Setup WNS / TNS, failing endpoints  -0.301 / -1.650, 20       -0.180 / -1.080, 19
Hold at ss                          +0.566 ns                 +0.524 ns
Clock pins over 150 ps at tt        0 (worst 127.8 ps)        0 (worst 123.2 ps)
``min_area`` registers at tt        120.4 to 127.8 ps         29.8 to 122.0 ps
Last-level nets spanning an SRAM    18                        0
Longest last-level net (HPWL)       856 um (``clknet_8_146``) 693 um (``clknet_strip_3``)
Nets with the wire rule             66                        769 (aab9958), 254
=================================== ========================= =========================

Both trees have nine clock inverters and 27 clock gates. The hook's log
shows the strip registers as the latest of the tree before the balance::

   [INFO FLW-0964] read_data_u_line_buffer_u_macro_south: 5 leaves kept, 0 sinks on new leaves, fed from clknet_5_17_0_clk_px_regs 588 um from its nearest load
   [INFO FLW-0956] clk_px: latest register 3.987 ns before balance
   [INFO FLW-0960] 412 delay buffers ahead of early branches

4.2 Global route
----------------

The next table gives global route on the global-route estimate at ss, with
the clock pin edges at tt. Every run ended with no overflow.

=================================== =============== =============== =============== ===============
Figure                              Run of 7751ef4  aab9958         ``nondr``       ``upper``
=================================== =============== =============== =============== ===============
Ungated registers, min/mean/max     3.805 / 4.000   3.968 / 4.144   3.956 / 4.176   3.952 / 4.150
                                    / 4.267         / 4.331         / 4.610         / 4.331
Ungated register skew               0.462 ns        0.363 ns        0.654 ns        0.379 ns
Gated registers, min/mean/max       3.846 / 3.924   3.957 / 4.147   3.937 / 4.129   3.969 / 4.148
                                    / 4.026         / 4.289         / 4.199         / 4.248
Gated register skew                 0.181 ns        0.332 ns        0.262 ns        0.278 ns
All registers, skew                 0.462 ns        0.374 ns        0.672 ns        0.379 ns
SRAM clock pins (estimate)          3.778 to 4.201  3.951 to 4.115  4.004 to 4.158  4.001 to 4.124
Latest strip register               4.267 ns        4.183 ns        4.269 ns        4.180 ns
Setup WNS, OpenSTA at ss            -1.406 ns       -5.094 ns       -1.364 ns       -1.296 ns
Setup TNS, OpenSTA at ss            -205.5 ns       -201.9 ns       -208.0 ns       -196.2 ns
Setup WNS / TNS, flow's report      -1.594 / -202.0 -7.281 / -209.8 -1.265 / -189.5 -1.279 / -183.1
Hold at ss                          +0.479 ns       +0.446 ns       +0.252 ns       +0.443 ns
Clock pins over 150 ps at tt        0 (144.5 ps)    0 (144.4 ps)    0 (139.5 ps)    0 (140.3 ps)
``min_area`` registers at tt, worst 144.5 ps        127.2 ps        129.1 ps        129.9 ps
Last-level nets spanning an SRAM    18              0               0               0
Longest last-level net, guide/HPWL  1,773 / 856 um  690 / 693 um    752 / 417 um    690 / 693 um
``clknet_5_22_0`` guide/HPWL        904 / 360 um    642 / 365 um    1,325 / 371 um  759 / 367 um
Extra iterations                    17              23              15              15
Congested gcells at iteration 10    57              80              42              62
Nets whose rule the router dropped  0               8               0               1
Wirelength                          7,274,097 um    7,285,923 um    7,247,063 um    7,247,021 um
=================================== =============== =============== =============== ===============

The longest last-level net of the whole run is ``clknet_8_146``, which
crosses the line buffer. In the other runs it is the line buffer's strip
net ``clknet_strip_3``, except in ``nondr``, where ``clknet_8_36`` took
1.80 times its half-perimeter.

5 Causes
========

The strips did what the reading asked. No last-level net spans an SRAM,
and the eight strip nets take 0.98 to 1.05 times their half-perimeter in
guides. The seven level-5 feeds whose box spans a macro pass it through
the side channels at 1.20 to 1.40 times their half-perimeter, as other
H-tree nets do (median 1.32). The latest register of each strip grew by
0.17 to 0.29 ns from the tree step to global route, against 0.32 to
0.43 ns in the whole run, where the 18 last-level nets across the macros
took 1.35 to 2.15 times their half-perimeter in guides. The rest of the
tree grew by 0.32 ns at its latest register, against 0.38 ns.

The price is paid at the tree step. A feed puts 426 to 685 um more wire on
a level-5 net, and the strip buffer drives up to 690 um of strip. Before
the balance the latest register was a strip register at 3.987 ns, where
the whole run's latest came at 3.845 ns. The balance delays every other
branch to it, so the whole tree moved up by 0.13 ns at the same skew, and
its latest register (4.015 ns) misses the 4.0 ns insertion limit on the
estimate, where the whole run's tree step passed.

The bound on trunk moves did not act on this placement. All four trunk
registers lay within 50 um of a leaf sink, and the widest register-tree
leaf net is the same in both trees (``clknet_leaf_1722``, 5 registers
over 234 um). The leaf of its own was not exercised.

The gate leaves split the ``min_area`` gate's wide net into runs of 7, 1
and 2 registers. The balance then resized all three leaves to
``clkbuf_4`` to delay them, which left the seven at 121 to 122 ps at tt
and the other three at 30 to 39 ps, against 126 to 128 ps on the single
net before. At global route the gate's registers read 127.2 ps at worst,
against 144.5 ps in the whole run.

The wire rule on every net above the leaves is what made global route
worse. With the rule on all 703 more nets, the router needed 23 extra
iterations against 17, had 80 congested gcells at the tenth against 57,
dropped the rule on eight nets to clear congestion (``GRT-0273``, seven
last-level nets and ``clknet_5_17_0``), and removed the rest by detours.
One labeler net, ``u_labeler/net23216`` (2 pins, 79 um of half-perimeter,
at about 3,000 um in x and 1,130 um in y), took 2,387 um of guides against
352 um in the whole run, which gave the -5.094 ns path:

.. code-block:: text

     1    0.408    7.499    5.263   13.723 ^ u_labeler/place23217/X (sky130_fd_sc_hd__buf_1)
                                    -5.094   slack (VIOLATED)

Without the added rule (run ``nondr``) the same tree routed with 15
extra iterations, 42 congested gcells and -1.364 ns, about as the whole
run did (-1.406 ns). But then the labeler's level-5 net
``clknet_5_22_0`` took 3.57 times its half-perimeter, as it took 2.51
times in the whole run, and its registers came at 4.610 ns, so the
register skew at global route rose to 0.672 ns. With the rule it took
1.76 times, and the skew was 0.374 ns.

The committed rule (run ``upper``) keeps the rule on the H-tree and the
feeds and drops it from the last-level nets. The router then needed 15
extra iterations, had 62 congested gcells at the tenth and left no long
detour on a data net: setup reached -1.296 ns and -196.2 ns at ss, the
best of the four routes, with a register skew of 0.379 ns. It dropped the
rule on ``clknet_5_22_0`` alone, which took 2.07 times its half-perimeter,
and the labeler registers below that net are again the latest
(4.331 ns). In the labeler hot spot a single detour moves these figures
by hundreds of picoseconds, so the differences between the last three
routes rest on a few nets each.

6 Attempts that failed
======================

The rule on every clock net that drives only clock buffers and inverters
(commit aab9958, 703 more nets) lost 3.7 ns of setup at global route
through one detoured labeler net (section 5), and was cut back to the
nets above the last level.

The first flow run of the tree step added the gate leaves after the gates
had been moved onto the register tree. The gate moves then counted the
``min_area`` registers without their leaves, and those registers became
the latest of the tree at 4.031 ns before the balance, so every register
was delayed to them: 3.855 to 4.054 ns, skew 0.199 ns, setup -0.202 ns.
The leaves now come before the gate moves.

A strip buffer at each end of every strip, each driving its half, was
tried on the tree builder's database in an openroad run of its own,
without repair. The feed of each strip's second half had to take another
level-5 net, farther away (up to 1,141 um), or in one case a level-3 net,
and those nets grew, so the latest register came at 4.158 ns before the
balance against 3.987 ns with one buffer a strip. It was not run in the
flow.

7 Not done
==========

The tree step still misses the insertion limit on its estimate (4.015 ns),
and at global route the register skew (0.379 ns) and the latest register
(4.331 ns) miss 0.30 and 4.0 ns, so the clock report's fault stays open.
No detailed routing, extraction or sign-off ran on these trees, so the
routed skew and insertion, and the effect of the wire rule on coupling,
are not known. The global-route estimate carries no coupling, so the
rule's only effect in these figures is on the routes themselves. Hold was
read at ss only. The strips' cost at the tree step (0.13 ns of insertion)
was not taken up: a stronger feed, or strip buffers fed one level higher,
were not tried.
