.. ===========================================================================
.. clock_depth.rst
.. Run record: clk_px insertion delay of the strip tree
.. ===========================================================================

========================================
clk_px insertion delay of the strip tree
========================================

1 Question
==========

The clk_px tree must reach every register within 4.0 ns at ss with at
most 0.30 ns of register skew. The read data strips
(``runs/clock_strips.rst``) took the register skew at global route from
0.462 to 0.379 ns on the placement of the run of 7751ef4, but the tree
step's latest register rose from 3.883 to 4.015 ns on the estimate. The
routed tree of that run read 0.19 ns above its tree step (3.883 ns on the
estimate, 4.075 ns in sign-off's extraction), so the tree step needs its
latest register well below 4.0 ns. This record reads where the insertion
delay of the strip tree goes, changes the tree hook where the reading
shows a cause, and judges the changes at the tree step and at global
route.

2 Where the insertion delay goes
================================

2.1 Method
----------

The strip tree is the flow's own tree step of commit cf37e0b on the
placement of the run of 7751ef4 (``4_cts.odb`` of the strip record's
committed flow run). OpenSTA sessions at ss with the flow's layer RC
walked the tree from the port and listed every stage's delay and wire to
each clock pin, on the placement estimate. A second reading took the
balance out of the same tree in the session: the delay buffers were
bypassed and every resized leaf and last-level buffer got its first size
back. That session gives the latest register before the balance as
3.993 ns and the latest SRAM pin as 3.930 ns, where the hook's own log
gives 3.987 and 3.924 ns, so it stands for the tree that the balance was
given. Candidate changes were then made to that tree in the same kind of
session and read the same way. None of them ran the balance.

2.2 Stages
----------

Every ungated register sits below nine stages: the port buffer, four
``clkinv_16`` trunk stages (the root, two in series on the level-1
segment, level 2), ``clkbuf_16`` on H-tree levels 3, 5 and 8, and a
leaf. A strip register has the strip feed in place of level 5 and the
strip buffer in place of level 8. The next table gives each stage's mean
share of the ungated registers' insertion delay on the strip tree, and
the same after the committed changes of section 3 (run ``root``).

=============================== =============== ===============
Stage (cell and wire)           Strip tree      Run ``root``
=============================== =============== ===============
Port and port buffer            0.709 ns        0.677 ns
Trunk, four inverter stages     1.127 ns        1.094 ns
Level 3                         0.434 ns        0.459 ns
Level 5 or strip feed           0.461 ns        0.463 ns
Level 8 or strip buffer         0.394 ns        0.380 ns
Delay buffers of the balance    0.464 ns        0.304 ns
Leaf and sink wire              0.354 ns        0.349 ns
Sum, the mean insertion delay   3.942 ns        3.726 ns
=============================== =============== ===============

Of the port stage, 0.187 ns is the port's own drive, and the port
buffer's wire ran 1,073 um to the root. The balance delays every branch
to the latest sink of its kind, so the delay buffers' share is what the
latest branch adds over the others. With the balance taken out, the
latest registers by branch were these:

====================================== ============ ==================================
Branch                                 Latest       Cause
====================================== ============ ==================================
Line buffer strip, ``clknet_5_17_0``   3.993 ns     level-5 net 976 um with its feed,
                                                    0.46 ns edge at the strip buffer
Other strips                           3.77 to 3.91 the same, feeds of 430 to 690 um
Configuration gates, ``clkbuf_gate_3`` 3.861 ns     gate buffer, gate and two gate
                                                    tree stages below level 3
Latest branch without a strip          3.755 ns     ``clknet_5_16_0``
====================================== ============ ==================================

So the strips set the target by 0.24 ns, and behind them the
configuration gates by 0.11 ns.

2.3 Candidates
--------------

The next table gives the latest register and the latest SRAM pin of the
rebuilt tree as each change was added, at ss on the placement estimate.
The last three rows replace the root move.

=================================================== ============ ============
Change to the tree without its balance              Registers    SRAM pins
=================================================== ============ ============
As built                                            3.993 ns     3.930 ns
Strip feed on a buffer of its own (section 3)       3.875 ns     3.684 ns
Configuration gate buffers one level up             3.776 ns     3.684 ns
Root at the port side of its loads (section 3)      3.702 ns     3.620 ns
Level-1 inverter pairs removed                      3.758 ns     3.651 ns
First inverter of each pair removed, port buffer    3.802 ns     3.706 ns
made a ``clkinv_16``
Root at the registers' centre of mass (2,092 um     3.790 ns     3.717 ns
in x)
=================================================== ============ ============

Fewer trunk stages gain little. Without the level-1 pairs the root drives
about 2 mm and four ``clkinv_16`` inputs, and the edge at level 2 slows
from 0.18 to 0.57 ns, which takes back all but 18 ps of the two stages.
The root at the registers' centre of mass lengthens the root net past its
right-hand load, and the balance would then wait for the left half.
Neither was built. The balance's target follows the latest sink, so a
lower target without an earlier latest sink would only leave that sink
late, and it was not built either. Fewer delay buffers follow from the
earlier target (section 6). The gate buffers are already moved up by the
hook when they come late, and section 7 gives what happened when that
step was made to repeat.

3 Changes
=========

The hook makes two more changes to the built tree, each found by query:

* Strip feeds (``flow/lib/clock_strips.tcl``, commit a335319). Each strip
  buffer is fed by a ``clkbuf_16`` of its own (``clkbuf_feed_<n>``),
  placed beside the level-5 buffer nearest to the strip's end and joined
  to that buffer's input net. The feed wire, 530 to 810 um through the
  side channel, no longer loads a level-5 net, and the strip keeps its
  depth: feed, strip buffer and leaf stand where level 5, level 8 and
  the leaf stand for every other register.
* Trunk root (``flow/lib/clock_trunk.tcl``, commit 1f447ab). The root of
  each register tree moves to the point of its loads' box nearest the
  port buffer. For clk_px it moves 179 um, its own net keeps its 705 um,
  and the port buffer's wire falls from 1,073 to 893 um. The clk_rec
  root moves 195 um in the same way.

Neither change moves a clock gate or a register. No register hangs on the
trunk, and below level 2, not counting delay buffers, every ungated
register has four stages and every gated register four or five (946 and
498 gated registers in run ``root``, 786 and 658 on the strip tree), so
the gated branches are as deep as before.

4 Method
========

The base variant's results up to placement of the run of 7751ef4 were
copied into a build of their own, with the strip tree's ``4_cts.odb`` and
``5_1_grt.odb`` kept under another name as the reference. The flow's tree
step (``do-cts``) and global route (``do-5_1_grt``) ran from the copied
``3_place.odb`` at 4 threads, in three runs:

========== ========================================= ===========================
Run        Scripts                                   Steps
========== ========================================= ===========================
``feed``   strip feeds (commit a335319)              tree step, 20 min
``root``   strip feeds and root (commit 1f447ab)     tree step 18 min, global
                                                     route 19 min
``rounds`` run ``root`` and gate buffers moved up in tree step 23 min, global
           rounds (not committed, section 7)         route stopped after 18 min
========== ========================================= ===========================

The figures come from OpenSTA sessions on each database with the
committed functional constraints and the tree built: ss views with the
flow's layer RC, on the placement estimate for the tree step and on the
global-route estimate from the database's guides for global route, and a
tt session for the clock pin edges. Register arrivals are late rise
arrivals at the clock pins. A register is gated when a clock gate lies on
its clock path. The SRAMs have typical views only, so the SRAM pin
figures are estimates. The project's clock report, run on the tree steps
of runs ``root`` and ``rounds``, gave the same register figures. No
detailed routing, extraction or sign-off ran.

5 Results
=========

5.1 Tree step
-------------

The next table gives the tree step at ss on the placement estimate, with
the clock pin edges at tt.

=================================== ===================== ===================== =====================
Figure                              Strip tree            Run ``feed``          Run ``root``
=================================== ===================== ===================== =====================
Latest register before the balance  3.987 ns              3.850 ns              3.777 ns
Ungated registers, min/mean/max     3.799 / 3.942 / 4.015 3.670 / 3.799 / 3.880 3.601 / 3.726 / 3.807
Ungated register skew               0.216 ns              0.209 ns              0.206 ns
Gated registers, min/mean/max       3.833 / 3.955 / 4.002 3.700 / 3.781 / 3.846 3.627 / 3.708 / 3.773
Gated register skew                 0.169 ns              0.146 ns              0.146 ns
Clock report (ss, insertion 4.0)    FAIL (4.015 ns)       \-                    PASS
SRAM clock pins (estimate)          3.786 to 3.915        3.523 to 3.657        3.450 to 3.590
Register skew at ff                 0.087 ns              \-                    0.081 ns
clk_px buffers and inverters        2,862                 3,076                 3,074
Delay buffers                       412                   617                   615
Setup WNS / TNS, failing endpoints  -0.180 / -1.08, 19    \-                    -0.181 / -1.24, 16
Hold at ss                          +0.524 ns             \-                    +0.554 ns
Clock pins over 150 ps at tt        0 (worst 123.2 ps)    \-                    0 (worst 124.2 ps)
=================================== ===================== ===================== =====================

Both changed trees add eight feed buffers and keep nine trunk inverters,
40 H-tree buffers on levels 3 and 5, 256 on level 8 and 1,983 leaves. The
root move takes 0.073 ns off every sink, as the reading gave. The hook's
lines of run ``root``::

   [INFO FLW-0964] read_data_u_line_buffer_u_macro_south: 5 leaves kept, 0 sinks on new leaves, fed from clknet_3_4_0_clk_px_regs beside clkbuf_5_17_0_clk_px_regs, 674 um away
   [INFO FLW-0970] clk_px: root clkbuf_0_clk_px_regs moved 179 um toward the port buffer
   [INFO FLW-0956] clk_px: latest register 3.777 ns before balance
   [INFO FLW-0956] clk_px: latest macro 3.621 ns before balance
   [INFO FLW-0960] 615 delay buffers ahead of early branches

The project's clock report on the tree step of run ``root``::

   slow   clk_px   register   16295     3.601     3.725     3.807     0.206     0.124     0.300  PASS
   slow   clk_px   macro         16     3.450     3.541     3.590     0.140     0.275     0.500  PASS

5.2 Global route
----------------

The next table gives global route on the global-route estimate at ss,
with the clock pin edges at tt. Both runs ended with no overflow.

=================================== ===================== =====================
Figure                              Strip tree            Run ``root``
=================================== ===================== =====================
Ungated registers, min/mean/max     3.952 / 4.150 / 4.331 3.718 / 3.906 / 4.072
Ungated register skew               0.379 ns              0.354 ns
Gated registers, min/mean/max       3.969 / 4.148 / 4.248 3.736 / 3.869 / 3.948
Gated register skew                 0.278 ns              0.212 ns
SRAM clock pins (estimate)          4.001 to 4.124        3.646 to 3.753
Setup WNS / TNS, OpenSTA at ss      -1.296 / -196.2       -1.309 / -194.7
Setup WNS / TNS, flow's report      -1.279 / -183.1       -1.46 / -190.0
Failing endpoints, OpenSTA          360                   368
Hold at ss                          +0.443 ns             +0.546 ns
Clock pins over 150 ps at tt        0 (worst 140.3 ps)    0 (worst 144.5 ps)
Extra iterations                    15                    18
Congested gcells at iteration 10    62                    58
Net whose rule the router dropped   ``clknet_5_22_0``     ``clknet_3_3_0``
Wirelength                          7,247,021 um          7,267,659 um
=================================== ===================== =====================

6 Causes
========

The strip feed had made the strips the latest branches. Hung on a
level-5 net, it added 430 to 690 um to that net, so the level-5 stage
took up to 0.66 ns against about 0.45 ns elsewhere, and the strip buffer
saw a 0.40 to 0.46 ns edge. On a buffer of its own the feed drives one
load, the strip buffer sees about 0.20 ns, and the level-5 nets shrink to
the spans of their other loads (``clknet_5_17_0`` from 980 to 542 um).
At global route the feed nets took 0.99 to 1.01 times their
half-perimeter in guides. The latest register before the balance fell
from 3.987 to 3.850 ns (run ``feed``), and the latest SRAM pin from 3.924
to 3.685 ns.

The root move shortens the one wire that every sink shares. The root net
keeps its span, since the new place lies on the line between its two
loads, and the port buffer's stage fell from 0.522 to 0.490 ns, with a
faster edge at the root.

The delay buffers now pad less: their share of an ungated register's
insertion delay fell from 0.464 to 0.304 ns. There are more of them than
on the strip tree (615 against 412), because with the latest branch
close to the rest, a level-5 branch rarely leads its target by a whole
buffer, and the buffers go on the level-8 branches below it.

At global route the latest register fell by 0.26 ns with the tree step,
and the register skew by 0.025 ns to 0.354 ns. The skew is still set by
the labeler's branch below ``clknet_3_5_0``. That level-3 net took 1.88
times its half-perimeter in guides (1.78 on the strip tree), the edge at
``clknet_5_22_0`` grew from 0.30 to 0.41 ns, and its registers grew by
0.28 to 0.36 ns from the tree step, against 0.09 to 0.30 ns (median
0.16 ns) for the other registers:

.. code-block:: text

   clkbuf_3_5_0_clk_px_regs   tree 0.495 (in slew 0.199)  grt 0.584 (in slew 0.221)  growth +0.089
   clkbuf_5_22_0_clk_px_regs  tree 0.471 (in slew 0.298)  grt 0.565 (in slew 0.409)  growth +0.094

7 Attempt that failed
=====================

Run ``root`` still took its target from a gate branch: the configuration
gates below ``clkbuf_gate_3`` came at 3.780 ns before the balance, 0.078 ns
after the latest ungated register. The hook checks the gate buffers once,
and the two it moved up in that check took load off the level-3 nets
where they had hung, which made the ungated registers there earlier and
left ``clkbuf_gate_3`` late. Run ``rounds`` repeated the check after each
round of moves, each buffer moving once at most. Its second round moved
``clkbuf_gate_3`` (0.077 ns late), the latest register before the
balance came at 3.710 ns, and the tree step read registers 3.530 / 3.658
/ 3.738 ns (skew 0.208 ns) with 577 delay buffers and SRAM pins 3.476 to
3.624 ns. Its setup after the hook's repair read -0.352 ns on a T-weight
table path, one of the open setup paths of the run of 7751ef4, and hold
+0.431 ns.

Its global route ended with no overflow (wirelength 7,263,119 um), but
the antenna repair in the step's hook stopped on a clock net, and the
step failed:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_8_231__leaf_clk_px_regs: heap underflow during 3D maze routing.
   [WARNING FLW-0944] antenna repair at global route stopped (GRT-0183), left to the post-route repair
   [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

The hook catches the repair's error, but the router keeps no routes after
it, so the antenna check that follows stops the step. The change was
therefore not committed, and the figures of this section describe no
committed state.

8 Not done
==========

No detailed routing, extraction or sign-off ran on these trees, so the
routed insertion delay and skew are not known. The committed tree step's
latest register is 0.19 ns under the 4.0 ns limit, as much as the run of
7751ef4 grew from its tree step to sign-off's extraction, so the margin
is thin. The global-route estimate read above extraction in that run
(4.267 against 4.075 ns), so the 4.072 ns of run ``root`` at global route
overstates the routed figure, by an amount not measured on this tree.
The labeler's detour at level 3 was not addressed, so the register skew
at global route stays above 0.30 ns. The antenna step's loss of its
routes after GRT-0183 was not mended, and the repeated gate check was
not run again. Hold was read at ss only. The delay buffers' area and
clock power were not measured, and a balance that places fewer of them
higher in the tree was not tried.
