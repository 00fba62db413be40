.. ===========================================================================
.. rc_estimate.rst
.. Run record: wire estimates against extraction, run of 7751ef4
.. ===========================================================================

===================================================
Wire estimates against extraction, run of 7751ef4
===================================================

1 Starting point
================

Every stage up to the tree step times the block on the placement
estimate: Steiner trees at one resistance and one capacitance per micron,
which ``flow/lib/setup_kit.py`` writes into ``build/kit/rc/layer_rc.tcl``
(1.170 ohm and 0.180 fF per micron at ss, ``runs/rc_calibration.rst``).
Global placement, placement repair, detailed placement, the tree step with
its hooks, and each round of the post-route repair (for the nets that it
changes) read this estimate. The global-route stage reads the global-route
estimate instead, which takes the per-layer values of the same file. It
only reports there, because the flow repairs nothing at global route
(``SKIP_INCREMENTAL_REPAIR``).

The RC correlation check (``scripts/rc_correlation.tcl``) holds the
placement estimate of each of the 500 worst setup paths at ss to 10% of
extraction on summed wire capacitance and to 3% on data path delay. On
the repaired block of the run of 7751ef4 (``runs/closure4.rst``) it put
155 paths outside, 151 on capacitance (worst 40.1%) and 63 on delay
(worst 17.6%).

2 Method
========

Every reading below comes from openroad runs at two threads, one at a
time, on copies of the run's kit views, reading the run's databases
without writing them. Each run finds the worst paths, records
every driven net, and times the same pins again under each estimate, as
the check does. On the repaired block and the check's own SPEF it gave the
check's 155, 151 and 63. An estimate that OpenROAD cannot make itself was
applied by writing the placement estimate to SPEF (``estimate_parasitics
-spef_file``), scaling the capacitance of each path net and reading it
back. Read back unscaled, that SPEF gave the same 155.

Steiner length by direction was read with a unit capacitance per micron
on one direction. Routed length per layer comes from the wires of the
repaired block, of the base route (``base/6_final.odb``) and of the first
repair round (``eco/6_eco_1_filled.odb``). A net is detoured when it is
routed over 1.2 times its Steiner length plus 10 um, and rerouted when its
wires differ from those of the base route or it is new. A miss is counted
as a detour when the path falls within both bounds once every detoured
net takes the extracted capacitance of its Steiner length.

3 Causes of the 155 misses
==========================

The table splits the misses of the run of 7751ef4 by the nets that carry
most of each path's error and by kind. "Both" marks paths whose detours
make at least 30% of the error but do not explain the miss alone.

================================ ======== ====== ========== =====
Nets carrying the error          Detour   Both   Estimate   All
================================ ======== ====== ========== =====
Rerouted or added by the repair  68       30     7          105
Carried from the base route      7        7      36         50
================================ ======== ====== ========== =====

Two thirds of the misses sit on nets that a repair round routed again.
The largest group, 56 paths from ``u_blob_store/stage2_valid``, runs
through one buffer net, ``u_blob_store/net25934`` (16 pins, 680 um of
Steiner length), which round 1 routed in 884 um. Its extraction is 164 fF
against 123 fF estimated, and every one of its paths misses by 10 to 14%.
The base route had taken 1,078 um for it, so round 1 shortened the net,
but not to its Steiner length.

On 31 paths the repair made a net longer than the base route had made it.
The table gives those nets, their lengths in um, and the paths they lie
on.

========================================== ======= ===== ======= ===== =====
Net                                        Steiner Base  Final   Round Paths
========================================== ======= ===== ======= ===== =====
``u_de2000/front[0].u_cordic/_04573_``     173     186   549     1, 2  12
``u_de2000/front[0].u_cordic/net28929``    164     179   599     1, 2  12
``u_de2000/_10644_``                       127     156   213     1     10
``u_de2000/_10116_``                       63      68    173     2     4
``u_labeler/net26484``                     250     253   320     2     3
``u_de2000/_10088_``                       68      71    277     2     2
``u_labeler/_14847_``                      124     104   797     1     1
========================================== ======= ===== ======= ===== =====

The ``recip[3]`` fan-out in the first CORDIC (12 paths, capacitance 38 to
40% low, delay 10 to 12% low) is the worst group, and its two nets grew
in both rounds. These are the detours that the repair's global route
made while it counted the kept wires and the layer adjustments twice.

The 36 estimate misses on base-route nets are of the kind that
``runs/rc_causes.rst`` found. Labeler nets such as ``chosen_odd_index[0]``
(711 um Steiner, 723 um routed) extract at 0.20 to 0.24 fF per routed
micron, mostly on met3, against the estimate's 0.180, so their paths read
10 to 16% low. The long nets behind ``px_in_data[21]`` and ``px_in_valid``
(216 and 732 um, mostly met2) extract at 0.10 and 0.11 fF per routed
micron, and the paths from the pixel ports read 22 to 34% high.

4 The repair trial
==================

The trial ran both repair rounds on the run's base route with the repair
fixed (``ecotrial`` variant). Its global route of changed nets takes no
layer adjustment, and a net counts as changed only when its own pins or
their cells changed. Round 1 changed 3,706 nets against 5,796 in the run,
round 2 changed 382 against 2,125, and the repair's own extraction after
round 2 reads -0.168 ns against -0.281 ns.
The check was run as ``make checks`` calls it, with ``-threads 2`` and the
repair's SPEF of the last round, on the run's repaired block and then on
the trial::

    rc-correlation FAIL 155 of 500 paths at slow outside the bounds: 151 over 10% on wire capacitance (worst 40.1%), 63 over 3% on delay (worst 17.6%)
    rc-correlation FAIL 109 of 500 paths at slow outside the bounds: 107 over 10% on wire capacitance (worst 33.7%), 87 over 3% on delay (worst 14.3%)

The fix takes 46 paths off the count. The table compares the two blocks.

=========================================== ============== ========
Figure                                      Run of 7751ef4 Trial
=========================================== ============== ========
Paths outside                               155            109
Over 10% on capacitance                     151            107
Over 3% on delay                            63             87
Misses on nets rerouted by the repair       105            55
Misses counted as detours (alone or both)   112            18
Paths with a net longer than in base route  31             17
``u_blob_store/net25934`` routed            884 um         720 um
=========================================== ============== ========

On the trial 91 of the 109 misses are estimate misses. All 56
``stage2_valid`` paths are now within bounds, and so are the ten
``shift_end`` paths. The delay count rose because 41 paths from
``u_labeler/free_map`` entered the worst 500, against 9 in the run. Their
nets (``u_labeler/net25155``, ``_07600_``, ``free_map[43]``) route within
1.18 times their Steiner length but extract at 0.21 to 0.23 fF per routed
micron, so the estimate reads them 26 to 30% low. The ``recip[3]`` group
is still outside, since ``net28929`` still took 261 um for 183 um of
Steiner length.

5 Estimates tried
=================

Each estimate was applied to the same 500 paths of each block, and the
paths were timed again. Values fitted on a block are marked in its
column, and every fit was judged on the other blocks. The base route is
the run's routed block before repair, with the repair's own extraction of
it. All three blocks share one placement. The table gives the paths
outside, with the capacitance and delay misses in parentheses.

===================================================== ============== ============== ==============
Estimate                                              Base route     Run of 7751ef4 Trial
===================================================== ============== ============== ==============
Kit, 0.180 fF and 1.17 ohm per um                     298 (296, 222) 155 (151, 63)  109 (107, 87)
One value, 0.191 fF                                   315 (307, 216) 128 (122, 47)  155 (147, 47)
                                                                     fitted
Per direction, 0.187 fF horizontal, 0.193 fF vertical \-             128 (120, 50)  154 (145, 49)
                                                                     fitted
Layer table by direction, ``-layers`` met1 to met4    \-             311 (311, 139) 297 (295, 101)
Pin-density scale, 0.178 to 0.201 fF (SPEF only)      fitted         100 (95, 63)   110 (103, 83)
Global route, layer table                             436 (324, 406) 443 (326, 428) 434 (339, 427)
Global route, layer capacitance fitted                149 (144, 78)  146 (142, 24)  97 (90, 22)
                                                                     fitted
Routed length at 0.180 fF (bound, not an estimate)    \-             68 (39, 42)    101 (91, 44)
===================================================== ============== ============== ==============

One value or one per direction, fitted on the repaired block of the run,
reads the trial 2.3 to 2.5% high on the median path and loses 45 and 46
paths there.
Summed over the trial's paths alone, 0.180 fF leaves fewer capacitance
misses than 0.170, 0.175, 0.185 or 0.191 fF, and the fitted directions
differ by 3%, so no change of the placement estimate's values is
supported. The layer table reads 13 to 14% low on both repaired blocks.

OpenROAD offers no capacitance per micron that follows local density.
``set_wire_rc`` and ``estimate_parasitics`` hold one value per direction
for the whole block. The pin-density row was therefore applied through
SPEF only, with capacitance per Steiner micron taken from the base route
by quintile of pin density in 10 um bins. It gains 55 paths on the run
and none on the trial. The only per-net handle, ``set_load`` on a net,
takes the place of the net's estimated capacitance as the timer reads it
(with 50 fF set on every path net, each read exactly 50.0 fF). It is one
lumped value per named net, and nets that repair adds get none, so it
cannot carry such an estimate through the flow.

The global-route estimate with the kit's layer table reads 17% high on
the median path of both repaired blocks. On the run's path nets the
global route puts 65.4 mm on met1 against 35.5 mm routed, and 1.12 to
1.16 times the routed length on met3 and met4. Layer capacitance fitted
on the run's repaired block (met1 0.095, met2 0.145, met3 0.213 and met4
0.209 fF per micron, resistance unchanged) gives 149 paths on the base
route and 97 on the trial, with 22 delay misses on the trial against 87
for the placement estimate. Resistance scaled with the
capacitance gave the same 146 on the run, so it keeps the table. A global
route of the whole block took about 3 minutes at two threads. The routed length bound shows that a Steiner
length equal to each routed wire would still leave 101 of the trial's
paths outside, because the rest is capacitance per micron.

The global-route estimate can serve only a stage that runs the global
router. Placement and the tree step have no global route, and the
post-route repair times its changed nets without the router, because the
router stopped its setup repair on nets that kept their detailed wires
(``flow/lib/route_eco.tcl``). At those stages one value or one per
direction are the only estimates OpenROAD offers, and neither beats the
kit's value on the trial.

6 Change
========

For the next whole run the placement estimate stays as it is. With the
fixed repair its count is expected near the trial's 109, and the check,
which times the placement estimate, will still fail. The global-route
estimate takes the fitted layer capacitance, for which
``GLOBAL_ROUTE_CAPACITANCE_FACTOR`` in ``flow/lib/setup_kit.py`` scales
met1 to met4 by 0.556, 0.960, 1.156 and 1.325 at every corner, in a block
of ``layer_rc.tcl`` after the wire estimate. The signal and clock wire
estimates are set before that block and keep the table values. The
written file, read over the trial, gave the trial's 97 on the
global-route estimate and the unchanged 109 on the placement estimate, and
one ``clk_px`` leaf net kept its estimate (13.61 fF).

The change acts on the global-route stage's timing report and on the
route row of the stage margin check, and on nothing that repairs or
places cells. On the run's databases that row reads -1.340 ns with the
fitted values against -1.406 ns with the table, still below the routed
-0.281 ns at its 0.00 ns margin. Global-route slack in earlier records
was read on the table, so it compares with later figures only after this
shift. Because the kit's RC file changes, the next ``make`` runs every
stage again from synthesis.

7 Not checked
=============

Only ss was read. The fast and typical corners take the ss factors
unfitted. All fits and judgements share the placement of the run of
7751ef4, so the next whole run is the first judge on another placement.
The check still times the placement estimate, and was not changed to time
the global-route one. The first trial and base-route readings of the
fitted global route gave met1 to met4 no resistance, because
``set_layer_rc`` takes a missing ``-resistance`` as zero. They were taken
again with it, and the table gives the second readings. Guides read back
with ``read_guides`` give no global-route estimate (GRT-0008), so every
global-route row comes from a new global route of the whole block, made
in memory after its wires were removed. Track use, the bound of ``runs/rc_causes.rst``, was not measured
on these blocks.
