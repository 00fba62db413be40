.. ===========================================================================
.. routing_trial.rst
.. Run record: routing and sign-off trial on the first tree
.. ===========================================================================

============================================
Routing and sign-off trial on the first tree
============================================

1 Run
=====

The first pass's clock-tree database (flow of commit 006c9e6, RTL of commit
0ebaf14) was routed again in a flow variant of its own (``exp1``), with two
changes from that pass. Global routing took the capacity adjustments that
commit b222c57 later made the flow's (met1 0.60, met2 0.45, met3 0.20,
met4 0.15, in place of 0.45, 0.35, 0.1 and 0.1), and ran without the
antenna hook. Detailed routing was stopped after its first two passes, on
6 threads. The routed database then went through fill, the final report
and GDS, a whole ``signoff run`` with ``-D variant=exp1 -j 6``, and
``make checks VARIANT=exp1``. The trial was meant to test the capacity
adjustments and every step after detailed routing, so its routing is
dirty by design.

2 Global and detailed routing
=============================

Global routing took 18 minutes and left 540 overflows. Of these, 249 lie
in one 250 um square at (1,250, 500) um, over the delta E unit's term
table ``u_de2000/u_tw``, where the first pass's last detailed-routing
markers also sat.

.. code-block:: text

   met1            465395        153430           32.97%             3 /  1 / 93
   met2            646046        230849           35.73%             1 /  4 / 189
   met3            697955        176592           25.30%             4 /  1 / 157
   met4            459687         78431           17.06%             1 /  3 / 101
   Total          2269083        639302           28.17%             9 /  9 / 540

Although global routing reported more overflow, detailed routing started
from far fewer violations than in the first pass. The table compares the
violation counts after the first two detailed-routing passes.

==================== ================== ================== ============
Pass                 First pass         Trial              Trial time
==================== ================== ================== ============
0                    58,741             43,579             23 min
1                    30,938             18,157             22 min
==================== ================== ================== ============

The flow's adjustments were changed to the trial's values. The placement
density was lowered from 0.60 to 0.45 in the same round (commit c0094c4),
so the second pass tests both together.

3 Steps after routing
=====================

Fill took 21 s, the final report 8 minutes and the GDS merge 26 s. The
routed picture (``scripts/routed_image.py``) took 24 s to draw from the
GDS. The sign-off run took 81 minutes on 6 jobs. Its drc check ended 74
minutes in, and the planted faults took the last 7. The table gives its verdict by check. "Row
stale" means that the check passed on this routed database except for
its own ``signoff/pending`` row, which sign-off asks to remove.

============= ====================== ==============================================
Check         Result                 Cause
============= ====================== ==============================================
lock, design  PASS
size, bench   PASS
coverage      PASS
mutants       PASS                   29 of 30, 17 of 20 (survivor 104 is now 105)
structure     row stale
grid          row stale
crossings     row stale
placement     row stale
equiv         row stale              only with scan_en = 0
gatesim       row stale
macros        row stale
corners       row stale
exceptions    row stale
constrained   row stale
sdc           row stale
goals         row stale
antenna       open                   817 nets, no antenna repair in the trial
power, ir     open                   could not read the SPEF (section 4)
parasitics    open                   16 nets without parasitics (section 4)
electrical    open                   2,895 slew and 168 capacitance pins at ss
slack         open                   setup -5.17 ns, 194 endpoints, at ss
clocks        open                   14 clk_rec pins over 150 ps of slew at tt
routing       open                   dirty routing, 9,303 met1 shorts and more
drc           open                   6,070 m1.2 and more, from the dirty routing
lvs           open                   1,898 shorts, from the dirty routing
rtl           open                   43 labeler registers: RTL is now e0afd72
faults        open                   3 of 9 shown (section 4)
record        open                   no ``--record`` in a trial
============= ====================== ==============================================

Mutant 104 of the function check's earlier runs is now drawn as mutant
105, because commit e0afd72 changed the labeler. It is the same mutation
(``rtl/dsu_labeler.v`` line 461), and section 2.4 of the mutant record
covers it.

The project's own checks gave the following results.

=============== ========= =====================================================
Check           Result    Figure
=============== ========= =====================================================
scan-shift      PASS      8 chains, 16,533 scan flops, no wrong bit
xcheck (RTL)    PASS      no unknown control output after reset
xcheck (final)  PASS      same, on the routed netlist
clock-report    FAIL      clk_px register skew 0.960 ns, insertion 6.012 ns, ss
rc-correlation  FAIL      no verdict: the session stopped at a port's net
stage-margins   FAIL      clock stage -0.626 ns less 3.350 margin is above -5.115
=============== ========= =====================================================

4 Findings and fixes
====================

Names with a bus index inside them. The scan port buffers were named after
their port (``scan_out[0]_scan_buffer``). The flow's extraction escaped the
brackets, and OpenSTA then found neither the instance nor its nets, so the
power and IR checks stopped and 16 nets read as unextracted. Commit 13f6a11 names the
buffers ``scan_out_0_scan_buffer``, and the pre-routing hook rewrites any
such top-level name left in a database, so that the second pass, placed
before the fix, is corrected too.

Clock ports. The port drivers charged about 1 mm of wire each up to the
tree roots, with 1.85 ns (clk_px) and 1.94 ns (clk_rec) of slew. Commit
2ff5e3e puts a ``clkbuf_16`` at each clock pin after the tree. Its first
version stopped the second pass's tree step with EST-0104, because the
hook's SRAM pin reconnection leaves the parasitics stale. The buffers now
go in first, on fresh parasitics.

Reset synchronizer of clk_rec. Its two flops stand beside the reset pin at
(1,966, 16) um, but the tree hangs them on leaf nets whose buffers stand
near (3,120, 870) um, about 2 mm away. That is where the 567 ps clock slew
at tt and the latest clk_rec arrivals come from. The second pass's tree has
the same fault, and no fix is in yet.

RC correlation. Its session stopped on a path from an input port, whose
pin gives no net through ``get_nets -of_objects``. The script now takes
the port's net by name and stops with a message where it finds none.

Planted faults. Three of the nine faults were caught (SRAM pin layer,
SRAM view corner, control reset). The two netlist faults and the scan
enable fault were built on the base variant's files, which a trial does
not have; their build scripts now take the file, and the configuration
passes the variant's. The clock, RC-correlation and stage-margin faults
can only be shown once their checks pass on the design itself, because
sign-off first runs each command without the fault, and those three
checks fail on the design.

Slew, capacitance and setup at ss. The worst slews (8.46 ns) and the worst
setup path end in ``u_de2000/u_sc`` and ``u_de2000/u_tw``, where the dirty
routing detoured. The flow repairs nothing after global routing yet, so
these figures say more about the trial's routing than about the design.

5 Not run or not checked
========================

Detailed routing was cut short on purpose, so no DRC, LVS or routing
figure of this trial is a result. Sign-off did not check fill density
("density was not checked").
