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

5 Refinement held near the units
================================

The second trial started from a copy of the release run's
``3_3_place_gp.odb``, so each variant cost the later stages only. That
database already holds the results of the post-global hook: the read data
registers in their regions, the reset synchronizers moved, and the scan
chains stitched. The refinement was run on it in a session of its own with
every cell of the macro pin nets and the port buffers held (1,209 cells), and
the read data regions were taken out for the pass and made again after it,
because the placer diverged on a region without movable cells (GPL-0304).
The chains were therefore stitched from the locations before the
refinement. Resize, detailed placement, the tree and global route then ran
as flow targets with 2 threads each.

Holding those cells alone hardly changed the motion (84 um on average, 11
cells over 600 um, now repair buffers of the timing-driven pass). The table
units did not spread in place. ``u_tw`` moved 104 um west and ``u_sin``
85 um east as a whole, while their cells moved only 16 um about their bins'
mean. Pulling each unit back to its old center undid most of the spread
(0.37 of the free area in the unit bins), so the translation is where the
room comes from. The step that worked returns every cell that started more
than two bins from a blocked bin to its timing-driven location. It returns
87,622 cells and leaves the units' moves as they were.

The following table gives the variants at global placement and after
detailed placement. Moves are against the release placement. The unit bin
figure is the utilization of the 40 um bins around each cell of the table
units, weighted by cell area. Setup is at ss with placement parasitics.

==================================== ========= ======= ========== ================ ========
Variant                              Mean move Over    Unit bins  Setup after      Failing
                                     (um)      600 um  (3_3)      placement (ns)
==================================== ========= ======= ========== ================ ========
Release                              0         0       0.383      -1.024 / -17.3   48
First trial, 60%                     88.8      13      0.281      -1.501 / -35.7   92
Held cells, 60%                      84.4      11      0.275      not run
Held cells, penalty 0.1              88.3      17      0.288      not run
Held, returned beyond 2 bins, 60%    11.9      0       0.291      -1.243 / -28.1   80
Held, returned beyond 4 bins, 60%    18.2      0       0.276      not run
Held, returned, threshold 1/2        11.6      0       0.290      not run
Held, returned, 75%                  9.9       0       0.302      -1.130 / -25.0   72
Held, returned, units recentered     6.8       0       0.366      not run
==================================== ========= ======= ========== ================ ========

The timing-driven refinement (``-timing_driven`` with the flow's step
coefficients) reached its first reweighting at iteration 1, since the pass
starts below every overflow threshold. Its repair and buffer removal were
still running after 31 minutes, and it was stopped. Its cost is of the
order of the 49-minute global placement, so it was not pursued.

The 75% variant was taken through the tree and global route, and so was
the 60% variant for comparison. The table compares the 75% variant with the
release run and the first trial, measured with the same scripts as in
section 3.

=============================== ================ ================ ================
Figure                          Release          First trial      Held, 75%
=============================== ================ ================ ================
Mean cell move at placement     0                88.8 um          9.9 um
Cells moved over 600 um         0                13               0
Setup after placement           -1.024 / -17.3   -1.501 / -35.7   -1.130 / -25.0
Setup after the clock tree      -0.872 / -4.3    -0.918 / -9.9    -0.452 / -3.8
Setup at global route           -2.017 / -156.3  -1.645 / -153.5  -1.150 / -161.4
Failing endpoints, global route 357              340              357
Global route overflow           0                0                0
Total wire length               6,787,371 um     6,900,710 um     6,819,263 um
Table unit bins, utilization    0.392            0.278            0.299
Table unit bins, met1/met2      1.96 / 1.90      1.46 / 1.37      1.58 / 1.49
Table unit bins, met3/met4      2.12 / 2.59      1.43 / 1.60      1.47 / 1.83
Delta E nets over 1.5x HPWL     62.6%            61.2%            61.8%
Table unit nets over 1.5x HPWL  68.2%            62.7%            62.5%
Pins over 1 ns slew             1,156 (370)      959 (235)        847 (158)
Pins over capacitance           39 (27)          27 (15)          22 (11)
=============================== ================ ================ ================

The worst path at global route is now ``u_de2000/front[0].stage9_scaled_high[20]``
(-1.150 ns), followed by the tolerance unit's ``severity[0]`` (-1.135 ns).
The worst slew is 2.86 ns on an antenna diode and on the ``u_rec_fifo``
clock gate, against 3.26 and 4.14 ns in the earlier runs. The 75% variant is
placed in ``place_spread.tcl``.

The held refinement beats the release run at global route on worst slack
(0.867 ns better), on the tree step and on slew and capacitance, but not
everywhere. Placement setup is still 0.106 ns worse than in the release
run, with the worst path in ``u_sc`` (``value[15]``), and the TNS at global
route is 5.1 ns worse. The 60% variant ended the tree step at -1.209 ns
on one endpoint (``stage16_hue_difference[12]``), whose data pin carries a
chain of 25 ``buf_1`` from the tree step's repair. Its global route reported
an overflow of 33 and was stopped in the antenna repair, so it has no
global route figures.

6 Not checked
=============

Every figure of section 5 rests on the release placement after its hook,
so the scan chains were stitched before the refinement. In the flow the
refinement runs first, and the chains follow the new locations. The held
cells were the members of the read data regions there, and are the cells of
the macro pin nets in the flow. The flow's own global placement with the new
``place_spread.tcl`` was not run. The script itself was run once on the
release placement with its regions removed and returned the same moves as
the 60% variant (11.9 um mean). Detailed routing, extraction, the RC
correlation and sign-off were not run for any variant.
