.. ===========================================================================
.. README.rst
.. Table of DSU runs
.. ===========================================================================

==========
DSU runs
==========

Each run that decided something has a record in this folder. The table
gives the stage each reached and its main figures. Timing is at ss 1.60 V
100 C with 5% OCV and 0.4 ns setup uncertainty, on placement parasitics
and ideal clocks unless the text below the table says otherwise. A dash
is a figure the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 8 9 6 12 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - Sized mapping, F = 8
     - d5d1dc3
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 140,993
     - synthesis_mapping
   * - ``mixed8`` to ``mixed12``
     - d5d1dc3
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 98,499 to 119,867
     - synthesis_mapping
   * - CI, F = 10, timing-driven
     - d5d1dc3
     - Global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 109,216
     - ci_runtime
   * - CI, F = 8
     - 7fc3535
     - Global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 98,499
     - ci_runtime
   * - F10 placement
     - d5d1dc3
     - Detailed placement
     - -1.701
     - -24.24
     - +0.58
     - 114 (trial route)
     - \-
     - 109,216
     - placed_timing
   * - F8 placement
     - 0ebaf14
     - Detailed placement
     - -0.510
     - -11.99
     - +0.58
     - \-
     - \-
     - 98,499
     - placed_timing
   * - Clock and route trials
     - 0ebaf14
     - Clock tree, trial global route
     - \-
     - \-
     - \-
     - 3 to 88 (trial route)
     - \-
     - 98,499
     - clock_route_trials
   * - First full pass
     - 0ebaf14
     - Detailed route, unfinished
     - -1.78
     - -211.9
     - +0.121
     - 0
     - 1,073 after 9 passes
     - 98,499
     - first_pass
   * - Routing trial on the first tree
     - 0ebaf14
     - Two routing passes, fill, GDS, sign-off
     - -5.17
     - -81.4
     - +0.026
     - 540
     - 18,157 after 2 passes
     - 98,499
     - routing_trial
   * - Second full pass
     - e0afd72
     - GDS and sign-off before repair; post-route repair running at the record's commit
     - -0.935
     - -22.27
     - +0.069
     - 50
     - 0 (router)
     - 99,198
     - second_pass
   * - Post-route repair of the second pass, third run
     - e0afd72
     - Repair, detailed routing, two antenna rounds, fill, GDS
     - -0.666
     - -4.0
     - +0.128
     - \-
     - 4,261 (router)
     - \-
     - second_pass
   * - Post-route repair of the second pass, fourth run
     - e0afd72
     - Antenna repair and SRAM input buffers, repair, detailed routing, one antenna round, fill, GDS, sign-off
     - -0.706
     - -3.4
     - +0.141
     - \-
     - 7,621 (router)
     - \-
     - second_pass
   * - Third full pass
     - e0afd72
     - Detailed route, final report (tree with the inverter trunk)
     - -0.748
     - -8.7
     - +0.082
     - 53
     - 0 (router)
     - 99,198
     - third_pass
   * - First whole ``make signoff`` (third pass settings, repaired)
     - e0afd72
     - Every stage from an empty build, post-route repair with a whole new route, GDS, sign-off
     - -0.693
     - -6.2
     - +0.115
     - 45
     - 0 (deck)
     - 99,198
     - full_signoff
   * - Closure run (flush loop, macro edge, regions, margins, gate branches)
     - 9df99f0
     - Every stage, post-route repair with a whole new route, GDS, sign-off
     - -2.112
     - -28.2
     - +0.131
     - 0
     - 0 (deck)
     - 99,887
     - closure
   * - Release run (clean checkout of b60c75b)
     - 9df99f0
     - Every stage, post-route repair with a whole new route, GDS, sign-off, hand-off
     - -0.758
     - -9.3
     - +0.138
     - 0
     - 1 (deck)
     - 99,887
     - release
   * - Clock tree trials
     - e0afd72
     - Clock tree, trial global route
     - -0.143
     - -1.2
     - \-
     - 50 (trial route)
     - \-
     - \-
     - clock_trial
   * - Clock trunk trials
     - e0afd72
     - Clock tree
     - -0.159
     - -3.2
     - \-
     - \-
     - \-
     - \-
     - clock_trial2
   * - Post-route repair trial
     - 0ebaf14
     - Repair and one routing pass on a trial database
     - -2.255
     - -54.4
     - +0.027
     - 506 (2,696 nets)
     - 19,276 after 1 pass
     - \-
     - route_eco
   * - RC calibration on the second pass
     - e0afd72
     - RC correlation check on the routed database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rc_calibration
   * - Function check
     - efac91f
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_survivors
   * - Function check, split flush search
     - 45e247e
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_survivors
   * - Cell cuts on the release block
     - b60c75b
     - One net rerouted on the repaired block
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - cell_cuts
   * - Clock balance, ``cts2``
     - b60c75b
     - Clock tree on the release placement
     - -0.375
     - -3.3
     - \-
     - \-
     - \-
     - \-
     - clock_balance
   * - Spreading, held, 75%
     - b60c75b
     - Global route on the release placement
     - -1.150
     - -161.4
     - \-
     - 0
     - \-
     - \-
     - spread_trial
   * - RC-correlation causes, release block
     - b60c75b
     - RC correlation check on the repaired database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rc_causes
   * - Whole run of the stage 38 RTL
     - 45e247e
     - Sign-off after the post-route repair
     - -3.251
     - -58.23
     - \-
     - 0
     - 0
     - 101,097
     - closure2
   * - ECO routing trials on the run of 45e247e
     - 45e247e
     - Post-route repair's first detailed route, extracted
     - -3.195
     - -64.6
     - 0.122
     - \-
     - 0
     - \-
     - eco_guides
   * - Whole run of commit 7ba1a42
     - 45e247e
     - Sign-off after the post-route repair
     - -0.590
     - -5.378
     - 0.111
     - 0
     - 0
     - 101,395
     - closure3
   * - Routed clock tree reading, run of 7ba1a42
     - 45e247e
     - Routed clk_px tree against its estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock_routed
   * - Changed-only repair trial on the route of 7ba1a42
     - 45e247e
     - Post-route repair, two rounds, extracted
     - -1.292
     - -7.9
     - 0.144
     - \-
     - 0
     - \-
     - eco_changed
   * - Labeler spreading, flow to detailed route
     - 45e247e
     - Final report of the detailed route, before repair
     - -0.82
     - -26.18
     - \-
     - 0
     - 0
     - \-
     - labeler_spread
   * - Whole run of commit 7751ef4
     - 45e247e
     - Sign-off after the post-route repair
     - -0.281
     - -2.074
     - 0.145
     - 0
     - 0
     - 101,395
     - closure4
   * - Clock strips and wire rule, placement of 7751ef4
     - 45e247e
     - Global route
     - -1.296
     - -196.2
     - 0.443
     - 0
     - \-
     - \-
     - clock_strips
   * - Wire estimates, run of 7751ef4 and repair trial
     - 45e247e
     - RC correlation check on the repaired block and on the trial's second round
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rc_estimate
   * - Repair detour trial, two rounds on the base route of 7751ef4
     - 45e247e
     - Post-route repair, round 2
     - -0.168
     - -1.0
     - 0.149
     - 2
     - 0
     - \-
     - eco_detours
   * - Base stages of 6042b10, repair of d527269
     - 45e247e
     - Post-route repair, partial sign-off
     - -0.160
     - -0.760
     - 0.140
     - 0
     - \-
     - 101,395
     - closure5
   * - Clock strip feeds and trunk root, run ``root``
     - 45e247e
     - Global route
     - -1.309
     - -194.7
     - 0.546
     - 0
     - \-
     - \-
     - clock_depth
   * - Delta E sum of squares below zero, unit and bench runs
     - 2e64782
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - negative_sum
   * - Whole run of 3ee7a5d, stopped in repair round 1
     - 2e64782
     - Detailed route, sign-off of the unrepaired block
     - -5.995
     - -178.3
     - \-
     - 0
     - 0
     - 95,571
     - closure6
   * - Delta E stage 16 path, flow settings
     - 2e64782
     - Synthesis
     - -0.866
     - \-
     - \-
     - \-
     - \-
     - 101,157
     - synth_paths
   * - Delta E stage 16 path, ``dsu_de2000`` on the sized script
     - 2e64782
     - Synthesis
     - -0.042
     - \-
     - \-
     - \-
     - \-
     - 116,995
     - synth_paths
   * - Repair and sign-off of the run of 3ee7a5d
     - 2e64782
     - Sign-off of the repaired block
     - -2.837
     - -24.69
     - 0.149
     - 0
     - 0
     - 95,571
     - closure7
   * - Third repair round on the repaired block of 3ee7a5d
     - 2e64782
     - Repair round 3
     - -2.760
     - -23.2
     - 0.149
     - 19
     - 0
     - \-
     - closure7
   * - Whole run of e715280, base stages
     - 2e64782
     - Detailed placement
     - -1.08
     - -28.85
     - \-
     - \-
     - \-
     - 116,995
     - closure7
   * - Whole run of e715280, stopped after global route
     - 2e64782
     - Global route
     - -33.47
     - -838.66
     - \-
     - 16
     - \-
     - 116,995
     - closure7
   * - Whole run of c3e3e94, base stages
     - 2e64782
     - Global route
     - -1.47
     - -26.75
     - \-
     - 0
     - \-
     - 116,995
     - closure8
   * - Whole run of c3e3e94, routed before repair
     - 2e64782
     - Detailed route
     - -1.52
     - -19.51
     - 0.085
     - 0
     - 0
     - 116,995
     - closure8
   * - Run of c3e3e94 repaired at cea4d62
     - 2e64782
     - Sign-off of the repaired block
     - -0.441
     - -1.61
     - 0.122
     - 0
     - 0
     - 111,476
     - closure8
   * - Run of 4915552, base stages
     - 2e64782
     - Global route
     - -0.47
     - -3.10
     - \-
     - 0
     - \-
     - 120,161
     - closure9
   * - Run of 4915552, routed before repair
     - 2e64782
     - Detailed route
     - -0.38
     - -1.30
     - 0.083
     - 0
     - 0
     - 120,161
     - closure9
   * - Run of 4915552 repaired, with the stage of 2d23ed0
     - 2e64782
     - Sign-off of the repaired block
     - +0.008
     - 0.00
     - 0.146
     - 0
     - 0
     - 114,730
     - closure9

The trial global route of the F10 placement overflowed in 107 cells, 88 of
them over the delta E pipeline's T-weight table (``u_de2000/u_tw``). The
first full pass gives its figures at global route, with the tree built and
propagated clocks. Its detailed routing did not end. The post-route repair
trial gives extracted figures (max calibre at ss, min calibre at ff) of a
database whose routing was cut short, so they describe no finished block.
The routing trial's figures are sign-off's own, extracted, on routing cut
short on purpose, with hold at ff. The second pass gives sign-off's own
figures of its routed database before the post-route repair, with the
detailed router's violation count, which DRC confirmed at 0. Its
post-route repair's third and fourth runs give the repair's own
extraction of the repaired block (max rules at ss, min at ff), with the
detailed router's own violation count at the end of the last route. The
third pass gives the repair's extraction of its routed block before
repair (ss, ff), with its global-route overflow and the router's count. The first whole ``make signoff`` gives sign-off's own figures of the
repaired block (setup at ss, hold at ff in shift mode), its global-route
overflow and sign-off's DRC count, and so do the closure and release
runs. The clock tree trials give the committed tree step's slack after its own
repair, on the placement estimate with the tree built. So do the clock trunk
trials, for trial c2, and the clock balance trial ``cts2``. The spreading
trial gives the global-route stage's slack on global-route parasitics,
and the cell-cut trial the marker count of an own KLayout run of the kit's
deck over the whole GDS. The ECO routing trials give base guides for
unchanged nets (trial B): the repair's own extraction of its first
detailed route (max rules at ss, min at ff) and the router's count;
routing only changed nets (trial A) stalled at about 15,000 violations
and has no timing figure. The whole run of 7ba1a42 gives sign-off's own
figures, as the release run does. The routed clock tree reading gives
no slack, only arrivals (``runs/clock_routed.rst``). The clock strip
trial gives the global route of its committed wire rule (run ``upper``),
with setup and hold at ss from an OpenSTA session on the global-route
estimate with the tree built, and so does run ``root`` of the clock
depth trial (``runs/clock_depth.rst``).
The changed-only repair trial gives its second round's own extraction
(max rules at ss, hold at ff) and the router's count
(``runs/eco_changed.rst``). The labeler spreading row gives the flow's
final report of its detailed route at ss before any repair, with the
router's count. The whole run of 7751ef4 gives sign-off's own figures,
as the run of 7ba1a42 does. The wire estimate row gives no slack, only the
RC correlation check's path counts (``runs/rc_estimate.rst``). The repair detour trial gives its second
round's own extraction (max rules at ss, hold at ff), the overflow of
its global route of the changed nets and the router's count
(``runs/eco_detours.rst``). The row of the base
stages of 6042b10 with the repair of d527269 gives sign-off's own figures
from a run with ``--only`` that left DRC out (``runs/closure5.rst``). The
row of the whole run of 3ee7a5d gives sign-off's own figures on the
unrepaired block of the base variant, where hold was met in every mode at
every corner (``runs/closure6.rst``). The two rows of the delta E stage 16
path give the synthesized netlist's worst slack over the delta E unit's
endpoints alone, with pin loads only and ideal clocks. The row of the
repair of the run of 3ee7a5d gives sign-off's own figures of the repaired
block, with hold at ff, the third-round trial the repair's own
extraction (max rules at ss, hold at ff) with the overflow of its global
route of the changed nets and the router's count, and the row of the run
of e715280 the flow's own reports of its detailed placement and global
route at ss (``runs/closure7.rst``). The rows of the run of c3e3e94 give the flow's
own reports of its global route and of its routed block before repair at
ss, hold at ss, with the router's count, and the row of its repair at
cea4d62 sign-off's own figures of the repaired block, with hold at ff
(``runs/closure8.rst``). The rows of the run of 4915552 give the same
figures as those of the run of c3e3e94, the last of them from sign-off
of the repaired block with the dummy load stage of 2d23ed0
(``runs/closure9.rst``).
