.. ===========================================================================
.. spread_trial.rst
.. Run record: delta E table units spread at placement
.. ===========================================================================

=====================================
Delta E table units spread
=====================================

1 Cause
=======

In the release run the table units of the delta E datapath (``u_tw``,
``u_sin``, ``u_sc`` and ``u_rc``) were placed at the same bin density as
the rest of the block, 0.39 of the free area, though they hold 1.0 to 1.1
pins per um2 against 0.6 in the labeler. Their bins carried 1.9 to 2.6
times the block's mean routing demand at global route, and the
slew and capacitance misses at sign-off were led by ``u_sc``.

Instance padding cannot spread them in this OpenROAD build, because
``global_placement`` applies only its own uniform padding:
``set_placement_padding -instances`` on the 1,539 cells of ``u_sc``
left the movable area at 1,099,500 um2. Partial blockages made before
global placement need coordinates, and a placement that is not
timing-driven moves the units' centers by up to 290 um from where the
timing-driven placement puts them.

2 Fix
=====

After the timing-driven global placement, ``place_spread.tcl`` finds the
four units' cells by name, puts a partial blockage at 60% over every bin of
15 rows in which they hold a third or more of the cell area (87 bins), and
refines the placement from the placed cells with ``-skip_initial_place``.
The blockages are then removed, so the keep-out step and every later step
never see them. The keep-out step now also leaves partial blockages alone.
The flow's own lines::

    [INFO FLW-0951] Placed 87 partial blockages at 60% over the delta E table units.
    [INFO GPL-1001] Global placement finished at iteration 126

The refinement takes about half a minute. ``-incremental`` is of no use
here, since it skips a block in which every cell is placed. The initial
density penalty sets how far the rest of the block moves: on the release
placement, 1, 10 and 100 moved the cells 86, 121 and 140 um on average.

3 Results
=========

The trial ran global placement, repair, detailed placement, the clock tree
and global route of the base variant from the release run's
``3_2_place_iop.odb``, with 6 threads for global placement and 7 for the
rest. Timing is at ss on the functional constraints. The table compares it
with the release run's base variant, measured the same way.

=============================== ================ ================
Figure                          Release          Spread
=============================== ================ ================
Setup after placement           -1.024 / -17.3   -1.501 / -35.7
Setup after the clock tree      -0.872 / -4.3    -0.918 / -9.9
Setup at global route           -2.017 / -156.3  -1.645 / -153.5
Failing endpoints, global route 357              340
Global route overflow           0                0
Total wire length               6,787,371 um     6,900,710 um
Table unit bins, utilization    0.392            0.278
Table unit bins, met1/met2      1.96 / 1.90      1.46 / 1.37
Table unit bins, met3/met4      2.12 / 2.59      1.43 / 1.60
Delta E nets over 1.5x HPWL     62.6%            61.2%
Table unit nets over 1.5x HPWL  68.2%            62.7%
Pins over 1 ns slew             1,156 (370)      959 (235)
Pins over capacitance           39 (27)          27 (15)
=============================== ================ ================

Setup is WNS / TNS in ns. Demand is guide length per free area in 40 um
bins, as a ratio to the block mean, over the bins in which the table units
hold a third or more of the cell area. The detour counts nets of at least
20 um HPWL. Slew and capacitance are at global-route parasitics, with the
delta E unit's share in parentheses.

The worst path at global route is still the tolerance unit's stage 37
(``u_tolerance/severity[1]``), 0.372 ns better than in the release run.
The detour share hardly moves, because most of it is the Steiner length of
multi-pin nets; for two-pin nets it fell from 27.9% to 24.2%. The worst
capacitance moved from ``u_sc/_2872_/Y`` (97 fF) to ``u_tw/_3519_/Y``
(78 fF), and the worst slew in the unit is now 4.14 ns on the same net.

4 Not checked
=============

The refinement is not timing-driven and moved every cell of the block, not
only the table units: 89 um on average, and 13 cells over 600 um, among
them three scan output buffers and SRAM address buffers of the tables.
Placement and clock tree slack are worse than in the release run. Detailed
routing, extraction, the RC correlation and sign-off's slew and capacitance
figures were not run, so the routed slack and the stage margins of this
placement are not known.
