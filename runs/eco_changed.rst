.. ===========================================================================
.. eco_changed.rst
.. Run record: post-route repair routing only changed nets
.. ===========================================================================

==================================================
Post-route repair routing only the changed nets
==================================================

1 Starting point
================

Until 795fde5 the post-route repair removed the wires of every signal net
after repair and routed the block again. On the run of 7ba1a42
(``runs/closure3.rst``) the repair's own estimate read -0.301 ns and the
whole new route -5.047 ns, because the global router again detoured the
labeler's nets round the labeler hot spot, on other paths than those the
repair had been timed on. The two earlier trials that routed only the
changed nets (``runs/eco_guides.rst``, trials A and C) stalled at about
15,000 and 11,000 violations.

2 Cause of the stalls
=====================

Both trials stopped first on a pin without access point (DRT-1231) at the
RESET_B pin of a register that repair had not touched, and routed again
in the same OpenROAD session after removing that net's wires. The router
keeps its state from one call to the next within a session. In trial C
the second call began with exactly the stopped call's 11,109 violations,
at 10% of its first pass, before it had routed anything, and its later
passes took no time at all on them::

    [ERROR DRT-1231] Pin u_tolerance/active_gain\[57\]$_DFF_PN0_/RESET_B does not have access point
    [WARNING FLW-0924] route 1 stopped on 2 nets without pin access, 2 unrouted
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 11109 violations.

The shorts between new and kept wires were therefore the stopped call's
partial routing, not a property of the kept wires.

3 Change
========

The repair now keeps the wires of every net whose pins did not change.
Only the changed nets lose their wires and are routed globally, and the
kept nets take back the base route's guides. Detailed routing runs in an
OpenROAD session of its own. After a stop on a pin without access point,
that net also loses its wires, the database is written, and make starts a
new session from it, at most four times. The repair then runs a second
round on the first round's filled and extracted route, on which the nets
that the first round changed are extracted instead of estimated.

4 Trial on the route of 7ba1a42
===============================

Both rounds ran on the base route of the run of 7ba1a42 at 6 repair and 8
routing threads, in a trial folder. The flow sets 8 and 14.

========================================== ============ ============
Step                                       Round 1      Round 2
========================================== ============ ============
Source, extracted WNS (ns)                 -11.551      -1.039
After repair_design, estimate (ns)         -6.336       -0.880
After setup repair, estimate (ns)          -0.301       -0.250
Changed nets, wires removed                5,529, 4,667 1,975, 1,724
Detailed route stops on DRT-1231           1            0
Passes to no violation                     14           7
Antenna nets after routing                 93           19
Antenna nets after one round               4            1
Routed and extracted WNS (ns)              -1.039       -1.292
Routed and extracted TNS (ns)              -8.5         -7.9
Failing endpoints                          33           23
Hold at ss and ff (ns)                     0.523, 0.124 0.534, 0.144
Slew and capacitance pins                  123, 5       90, 3
Time (min)                                 64           40
========================================== ============ ============

The repair's own figures at ss come from its extraction of each routed
database (max rules at ss, min at ff); sign-off was not run on these
trials. The first round's detailed route began at 18,390 violations and
reached none in 14 passes, and the antenna round routed again only round
the 93 nets with diodes (6,203 violations to none in 15 passes). The whole
reroute of the run of 7ba1a42 gave 345 slew and 12 capacitance pins and
-0.584 ns after its antenna round.

In the second round three locked conb_1 cells failed the placement
check, abutted by diodes that the first round's antenna round had placed
without their padding, and every cell was legalized again (8.7 um of
movement in all).

5 What is still lost
====================

The estimate of the changed nets is still optimistic in the labeler hot
spot. The worst path after each round runs from ``u_labeler/free_map`` to
``compare_label``. After the first round its nand4_4 output net
``u_labeler/_07419_`` grew from 0.112 pF (base route) to 0.145 pF. In the
second round, repair moved loads onto the register output net
``u_labeler/free_map[123]``, which routed at 0.124 pF against 0.030 pF
before, and the register's output edge took 1.94 ns. Both are changed
nets that the repair timed on Steiner wires and the router laid round the
congested gcells. Relieving the hot spot at placement
(``runs/labeler_spread.rst``) comes ahead of more repair.
