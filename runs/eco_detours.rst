.. ===========================================================================
.. eco_detours.rst
.. Run record: detours of nets routed again by the repair
.. ===========================================================================

==============================================
Detours of the nets that the repair routes again
==============================================

1 Starting point
================

In the whole run of 7751ef4 (``runs/closure4.rst``) each round of the
post-route repair estimated about -0.20 ns, and its route read -1.101 ns
after round 1 and -0.281 ns after round 2. The nets behind the worst slew
and capacitance pins grew to about ten times their pin span in the round
that routed them again (``u_de2000/u_tw/_0367_``, 0.018 to 0.127 pF on a
76 um span). That net's cells kept their masters and places in round 2.

2 Causes
========

Two causes were read on the run's own repair databases.

The repair counted every net of a changed cell as changed. A buffer added
on an output, or a resized load, therefore cost the wires of each other
net on that cell, although their pins had not moved. Round 2 removed the
wires of 1,888 nets in this way or for a real change.

The global route of the changed nets counted the crowding twice. The
router takes the tracks of the kept wires out of each gcell's capacity,
and then applied the layer adjustments of the block's first global route
(0.60, 0.45, 0.20 and 0.15 on met1 to met4), which hold back tracks for
the detailed router on a block without wires. Where the base route was
busy, the changed nets saw far fewer tracks than were free, and the 50
congestion passes moved them round::

    met1       Horizontal     893443        310892          65.20%
    Total          1616150         41017            2.54%             2 /  2 / 13
    [INFO GRT-0303] Global routing runtime = 00:03:03

Section 3 shows the second cause on the round 2 prerouted database of the
run: the same 2,006 unwired nets, routed again in openroad sessions with
the adjustments kept and with none.

3 Global route of the same nets
===============================

The table gives the guide length of the 2,006 unwired nets against the
sum of their pin spans (half-perimeter), 200,855 um.

================================== ============ ============
Figure                             Adjustments  None
================================== ============ ============
Guide length (um)                  281,672      241,403
Guide length over pin span         1.40         1.20
Nets over twice their span + 20 um 104          22
Nets over five times               22           0
Overflow after the passes          9            0
``u_de2000/u_tw/_0367_`` (um)      331          76
Run time (s)                       23           5
================================== ============ ============

4 Change
========

The repair now routes the changed nets globally with no layer adjustment,
since the kept wires are already out of the capacity
(``flow/lib/route_eco.tcl``). A net counts as changed only where the set
of cell pins on it changed, or where a cell on it is new, resized, moved
or turned. Antenna repair after the detailed route may run a second round
where the first leaves violations (``flow/dsu/physical.mk``).

5 Trial on the base route of 7751ef4
====================================

Both rounds ran with the committed scripts of fde332c on the base route of
the run of 7751ef4, at 6 repair and 6 routing threads, in a trial
folder, with one antenna round after the detailed route (the setting
before fde332c). The flow sets 8 and 14 threads. The table gives the
repair's own figures, from its extraction of each routed database (max
rules at ss, min at ff), beside those of the run. Sign-off was not run on
the trial.

============================================ ============ ============ ============ ============
Figure                                       Run, 1       Trial, 1     Run, 2       Trial, 2
============================================ ============ ============ ============ ============
Estimate after setup repair (ns)             -0.201       -0.201       -0.208       -0.214
Changed nets, wires removed                  5,796, 4,974 3,706, 3,036 2,125, 1,888 382, 322
Guides over pin span of unwired nets         1.47         1.27         1.41         1.40
Unwired nets over twice their span + 20 um   322          67           107          15
Global route overflow of the changed nets    8            7            13           2
Antenna nets after the round                 8            3            2            0
Routed and extracted WNS (ns)                -1.101       -0.372       -0.281       -0.168
Routed and extracted TNS (ns)                -16.0        -2.3         -2.0         -1.0
Failing endpoints                            67           29           15           12
Hold at ss and ff (ns)                       0.577, 0.136 0.576, 0.140 0.575, 0.148 0.578, 0.149
Slew and capacitance pins                    402, 18      93, 1        177, 7       69, 1
============================================ ============ ============ ============ ============

The first round's repair is the same in both, since it starts from the
same database. The fewer changed nets come from the narrower rule alone.
In round 2 the guides of the 384 unwired nets still came to 1.40 times
their pin span, because the round's own SRAM input buffers put the long
tie nets of section 6 among them (``net110``, 1,622 um of guides for
1,407 um). Each round took about 40 minutes at these thread counts.

6 What is left
==============

The 69 slew pins of the trial's round 2 lie on five nets. Three of them
are the wires from tie cells to SRAM write-mask and address pins, which
the placement leaves up to 1.4 mm from their pins. On the trial's
repaired block 40 of the 126 tie loads were over 20 um from their tie
cell and 30 over 300 um, all on SRAM pins, and these wires carried up to
57 antenna diodes (``u_table_scan_0/u_macro/wmask0[0]``, 0.58 ns against
its 0.50 ns limit, 11 diodes). The other two are a scan-path register
output in ``u_tetra_scan`` with 14 diodes on 467 um of pin span, and the
``nor4_4`` output ``u_de2000/u_tw/_2893_/Y`` (1.53 ns, the one
capacitance pin). The repair's figures above count each diode pin of
these nets.

Setup repair stops at about -0.21 ns on the estimate in both rounds, so
the route no longer costs the repair its gain, but the repair does not
reach zero either. Of the trial's 12 failing endpoints after round 2, 10
are in the delta E unit (``stage19_p_high``, the T-weight table's
``value``, the first CORDIC's ``residual``, ``u_sc/value``) and two are
labeler ``compare_label`` bits (-0.10 and -0.02 ns), from an openroad
session on the trial's repaired database and the repair's own SPEF.

7 Tie cells
===========

The tie cells of section 6 now move beside their loads in a session of
their own ahead of the repair's first round (``flow/lib/route_eco_ties.tcl``).
Each tie cell with a single load more than 20 um away goes next to it,
3 um outside the macro edge for an SRAM pin, and is legalized with every
other cell locked. The antenna diodes of its net are removed, and so are
its wires and guides, so that the repair's global route lays the net
anew. On the base route of the run of 7751ef4 the step moved 40 tie cells
and removed 134 diodes in 29 s.

Removing diodes in the repair's own session first crashed
``repair_antennas`` (signal 11 in ``RepairAntennas::setDiodeLoc``), and
so did the separate session, as long as the remaining diodes kept their
names. The repair names new diodes ``ANTENNA_`` and a count, and the
remaining diodes still held names up to the old count. Once the 7,004
remaining diodes were renamed out of that pattern, the first round ran
through antenna repair, with 74 antenna nets found on the routed block
against 84, 494 diodes inserted against 598, and 13 SRAM inputs buffered
against 23.

8 Antenna rounds after the detailed route
=========================================

In the whole run of c998146 the first repair round's antenna round
stopped in ``repair_antennas``, whose global route of the nets with new
diodes failed right after it had disabled the wire rule of a clock net::

    [INFO GRT-0015] Inserted 174 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_14_0_clk_px_regs
    [ERROR GRT-0183] Net u_blob_store/net29783: heap underflow during 3D maze routing.
    [WARNING FLW-0935] antenna round 1 failed (GRT-0183): the route saved before it is the result

The round's route was kept with 34 antenna nets. That global route has
the same double count as section 2: the kept wires are out of the
capacity, and the layer adjustments take their share again. In openroad
sessions on the round's saved route (``6_eco_1_whole_route.odb``),
``repair_antennas -ratio_margin 30`` stopped with the same GRT-0183 with
the adjustments set, and ran through with none (174 diodes both times).
The routing session of the repair now leaves them out as well
(``flow/lib/route_eco_route.tcl``). The run itself ran with the scripts of
c998146.
