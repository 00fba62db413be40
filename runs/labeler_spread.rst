.. ===========================================================================
.. labeler_spread.rst
.. Run record: labeler search spreading after global placement
.. ===========================================================================

=============================================
Labeler search spreading after global placement
=============================================

1 Cause
=======

On the run of 7ba1a42 setup fell from -2.06 ns at the tree step to
-10.79 ns at global route (``runs/closure3.rst``). The global router met
horizontal overflow in labeler gcells at about 2,600 to 2,800 um in x and
900 to 1,100 um in y (79 gcells at its tenth extra iteration, 58 of them
inside that window) and removed it by detours. That window holds the two
256-bit lowest-set-bit searches of the labeler, ``free_map`` to
``candidate`` and ``flush_pending`` to ``flush_label``: 2,726 cells, among
them 92 ``free_map`` registers, mostly small nand, nor, o21ai and a21oi
gates. The placer gives them the labeler's usual cell area per bin but
about 1.5 times its signal pins per unit area.

The table gives the density of 15-row bins (40.8 um) of the run's global
placement:

====================== ============= ================= =====================
Area                   Cell density  Signal pins/um2   Pins/um2 of cell area
====================== ============= ================= =====================
Hot spot               0.39          0.196             0.50
Rest of the labeler    0.435         0.128             0.295
Whole block            0.39          0.134             0.34
====================== ============= ================= =====================

The nets in the overflowing gcells run mostly in x (median span 74 um in x
and 11 um in y), and 312 of 408 have a pin inside the hot spot.

2 Change
========

The spreading step after global placement (``place_spread.tcl``) now
also puts a partial blockage at 60% over every bin in which the labeler
holds a third or more of the cell area and the signal pins reach
0.16 per um2, in the same refinement as the delta E tables' 75%
blockages. On the run's placement 94 bins qualified, and the refinement
took them from 0.188 to 0.102 pins per um2 on average (worst 0.241 to
0.154) and from 0.40 to 0.23 cell density. A blockage at 45% spread them
to 0.079, further than needed.

3 Trial at global route
=======================

The change was first applied to a copy of the run's placement database
(after its own spreading and scan stitching, with the read data regions
released and their 290 cells held for the refinement), and the flow's
later stages ran from there to global route at 6 threads. Figures are the
flow's own at ss:

============================== ================= =================
Stage                          Run of 7ba1a42    With the change
============================== ================= =================
Placement repair WNS / TNS     -1.500 / -28.20   -1.500 / -33.48
Detailed placement             -1.484 / -20.54   -1.470 / -25.55
Clock tree                     -2.061 / -76.03   -2.116 / -82.84
Global route                   -10.79 / -225.47  -1.52 / -187.16
Extra global-route iterations  24                14
Congested gcells, iteration 10 79 (58 in window) 13 (none)
Final overflow                 0                 0
Wirelength (um)                7,078,365         7,251,927
``u_labeler/_15200_`` guides   120 boxes         7 boxes
============================== ================= =================

The net ``u_labeler/_15200_`` (pins 80 um apart) kept its guides within
2,677 to 2,808 um in x and 931 to 938 um in y, against 2,394 to 2,974 and
814 to 1,083 before. By unit, the labeler's TNS at global route fell from
-60.7 to -17.5 ns (``candidate`` from -33.4 to -0.15, ``flush_label``
from -4.5 to -0.08). The delta E unit stayed at about -92 ns and
``u_blob_store`` moved from -70.8 ns on 128 endpoints to -76.0 ns on 147.
The worst path is now in the delta E unit's T-weight table. The refinement
moved 28,582 cells near the blocked bins, mostly by 60 to 120 um.

Detailed routing, extraction and sign-off were not run on this trial.

4 Flow run to global route
==========================

The change then ran in the flow itself (commit 465307a), from the run of
7ba1a42's floorplan through timing-driven global placement, its spreading
hook, placement repair, the clock tree and global route, at 6 threads
(the flow sets 8). The hook placed 88 blockages at 75% over the delta E
tables and 94 at 60% over the labeler::

    [INFO FLW-0951] Placed 88 partial blockages at 75% over the delta E table units.
    [INFO FLW-0953] Placed 94 partial blockages at 60% over the labeler's pin-dense bins.
    [INFO FLW-0952] Returned 58710 cells away from the blocked bins to their placed locations.

The flow's own reports at ss:

============================== ================= =================
Stage                          Run of 7ba1a42    Flow with change
============================== ================= =================
Detailed placement WNS / TNS   -1.48 / -20.54    -1.37 / -28.41
Clock tree                     -2.06 / -76.03    -1.54 / -71.08
Global route                   -10.79 / -225.47  -1.40 / -198.76
Extra global-route iterations  24                14
Congested gcells, iteration 10 79 (58 in window) 65 (none)
Final overflow                 0                 0
Wirelength (um)                7,078,365         7,268,943
============================== ================= =================

The congested gcells at the tenth iteration now lie at the labeler's
edges and in the delta E unit (about 2,800 to 3,200 um in x, 800 to
1,200 um in y, and 1,200 to 1,400 um in x at 600 um in y), and were clear
after 14 iterations. The tree step gave ungated registers 3.667 to
3.844 ns on its estimate (3.973 to 4.165 ns in the run of 7ba1a42), with
626 delay buffers against 372.

Detailed routing then went on in the same build at 6 threads (the flow
sets 14) and reached no violation after 9 passes in 54.7 minutes (the run
of 7ba1a42 needed 14 passes). The flow's final report on that route,
before any post-route repair, reads -0.82 ns and TNS -26.18 ns at ss,
against -10.51 ns and -52.19 ns in the run of 7ba1a42. Sign-off was not
run on this route.

The whole run of 7751ef4 (``runs/closure4.rst``) built the change from a
clean checkout at the flow's own thread counts. Its global route read
-1.59 ns (TNS -202.0 ns) after 17 extra iterations with no overflow, its
detailed route reached no violation after 15 passes, and its final report
before repair read -1.41 ns (TNS -20.9 ns). The trial above and the
whole run differ in thread count and in the build they started from, and
their figures differ by a few tenths of a nanosecond; which of the two
made the difference was not read. After the post-route repair 2 of the
15 failing endpoints were in the labeler (-0.15 ns at worst), and the
worst path was in the delta E unit.
