.. ===========================================================================
.. eco_guides.rst
.. Run record: post-route repair routes, kept wires against kept guides
.. ===========================================================================

================================================
Post-route repair: kept wires against kept guides
================================================

1 Question
==========

The post-route repair of the run of 45e247e (``runs/closure2.rst``)
reached -0.071 ns on its own estimate, which reads the base route's
extraction for every unchanged net. Its whole reroute, a new global route
and a new detailed route of all 110,548 signal nets, left -3.215 ns. Three
ways to keep the base route's wires or corridors were tried on that run's
base database (``base/6_final.odb``, 45e247e, routed without the cell
cuts of ``runs/cell_cuts.rst``). All trials ran in ``openroad`` of the
flow (26Q2) beside other runs, with the thread counts given. Their
scripts were trial copies of ``flow/lib/route_eco.tcl`` and short probes,
not kept in the repository. The extracted figures of a saved route came
from a short script that reads the database, extracts it with
``flow/lib/route_extract.tcl`` and reports with ``eco_figures`` of
``flow/lib/route_eco_figures.tcl``, as the flow's fill step does.

2 Probes: what the router routes
================================

Both probes read ``base/5_2_route.odb`` and ran ``detailed_route`` at 4
threads.

* Read back with no change, every net keeps its global-route guides
  (110,715 nets have them). Track assignment then takes 499,786 vertical
  and 323,506 horizontal pieces, that is every net: the router routes
  every net that has guides, whatever wires it has. Its first pass
  stopped on ``DRT-1231`` (pin without access point) at
  ``u_config/tolerance_shadow[44]`` pin SCE (sdfstp_1, a met1 pin), with
  no net changed at all.
* With the guides of every net cleared but 60 labeler nets, whose wires
  were removed, track assignment took 129 vertical and 67 horizontal
  pieces: nets without guides are not routed. The route stopped on the
  same pin.

3 Trial A: route only the changed nets
======================================

The repair of ``route_eco.tcl`` ran unchanged (its figures equal those of
``runs/closure2.rst``: -0.071 ns after hold repair). After legalization,
the 4,489 changed nets lost their wires (3,865 had any), one global route
gave every net guides, and every net that kept its wires lost its guides,
so that only the changed nets were routed. Nets that the router stopped
on (``DRT-1231``) lost their wires and got their guides back. Detailed
routing at 7 threads:

* Route 1 stopped on ``DRT-1231`` at RESET_B of
  ``u_tolerance/active_gain[57]`` and ``u_labeler/summary_data[3]``; both
  nets were unrouted, and 4,371 nets were routed in route 2.
* Route 2, violations after each pass: 36,545, 17,642, 16,763, 15,390,
  15,159, 15,113, 15,082, 15,067, 15,066. The count stalled at about
  15,000, and the trial was stopped.
* The same trial without the cell cuts (route cut at 8 passes): 36,551,
  17,651, 16,783, 15,409, 15,170, 15,124, 15,092, 15,074, 15,073, and the
  same two pins in route 1. The cell cuts are not the cause.

The router's report of the second trial lists 12,320 markers (its short
list stops at 10,000): 10,000 shorts and 2,301 metal-spacing markers, on
met1 (4,512), met2 (3,541), met3 (3,113) and met4 (1,120); 11,528 of them
name two nets, and 6,093 nets are named in all, more than were routed.
A typical one::

    violation type: Short
        srcs: net:u_tetra_scan/net30281 net:u_tetra_scan/bank1_node\[7\]
        bbox = (311.9500, 1761.9800) - (312.2700, 1762.1200) on Layer met1

``net30281`` is a net of the repair; ``bank1_node[7]`` kept its wires.
The new wires were laid across kept ones, and no later pass moved
either: a kept net without guides is a wire that the router neither
avoids nor reroutes. Why it does not avoid it was not found in the
router; no failing net was drawn. The recipe of ``signoff help closing`` for this (held nets
made special in a session read from DEF, the changed nets' wires spliced
back) was not tried.

4 Trial B: route every net, unchanged nets in their base guides
===============================================================

``route_eco.tcl`` keeps the guides of the base route for every net
(110,715) when it reads the database. After the repair, the whole global
route and its antenna repair as before, every net that neither repair
changed takes its base guides again; changed nets keep the new ones.
Every net is then routed in detail as before, so that no kept wire meets
a new one, and unchanged nets are laid in the corridors in which the
repair judged them.

The trial ran at 6 threads for repair and 7 for routing. It kept the base
guides for 110,715 nets when it read the database, and 105,325 unchanged
nets took them again; 5,847 changed nets (the repair's 4,489 and the nets
of the diodes that the antenna repair after global routing added) kept
the new ones. Detailed routing ended with no violation after 14 passes
(48,803, 19,237, 17,318, 2,380, 603, ... 19, 0), as the whole reroute of
the run of 45e247e did.

The first route, extracted before any antenna round (max rules at ss, the
repair's own figures)::

    [INFO FLW-0921] first route, extracted setup WNS -3.195 ns TNS -64.6 ns 70 endpoints, hold slow 0.503, fast 0.122 ns, 342 slew 10 capacitance

against -3.215 ns, -58.5 ns and 68 endpoints after the whole reroute of
``runs/closure2.rst``. The worst path is the same, through the same two
placement buffers of the labeler::

     4    0.242    4.409    3.357   10.284 ^ u_labeler/place23263/X (sky130_fd_sc_hd__buf_1)
     9    0.399    3.019    2.431   14.888 ^ u_labeler/place20178/X (sky130_fd_sc_hd__buf_2)

The base guides did not keep the gains, so the new global route of
unchanged nets is not the cause of the loss. The change was not taken
into the flow. The same buffer drove 0.23 pF at the base run's global
route (``runs/closure2.rst``, section 3), so the base guides already hold
the long corridor; how the base detailed route laid that net, which the
repair's estimate read, was still not read.

5 Trial C: route only the changed nets, kept nets in their base guides
=====================================================================

As trial A, but every unchanged net kept both its wires and its base
guides, and only the changed nets (4,489) lost their wires and took the
new global route's guides; no antenna repair at global route. Route 1
stopped on the same two RESET_B pins; route 2 at 7 threads, cut at 20
passes, gave 28,489, 13,906, 13,426, 11,364, 11,206, 11,151, 11,132 and
11,126 violations after its first eight passes, and the trial was
stopped there. Keeping the guides of kept nets did not make the router
respect their wires either.

6 The antenna round of the run of 7ba1a42
=========================================

The whole run of 7ba1a42 (``runs/closure3.rst``) shows where the loss can
be undone. Its repair reached -0.301 ns on its estimate; the first whole
route, extracted by the same trial script, read::

    [INFO FLW-0921] first route, extracted setup WNS -5.047 ns TNS -24.4 ns 48 endpoints, hold slow 0.502, fast 0.115 ns, 375 slew 14 capacitance

with the worst path through a ``nand3_1`` driving 0.269 pF and a
``buf_1`` driving 0.240 pF in the labeler. Its one antenna round then
added diodes and routed again in detail; that route began at 4,269
violations and reached none in 10 passes (4,269, 1,155, 845, 244, 78, 38,
34, 31, 31, 0), so the router changed only the nets near the repaired
ones, and the block extracted at::

    [INFO FLW-0921] repaired and routed    setup WNS -0.584 ns TNS -5.3 ns 41 endpoints, hold slow 0.511, fast 0.116 ns, 345 slew 12 capacitance

Long nets are the ones that break antenna rules, so the antenna round
routes the detoured nets again, with the rest of the block in place; which
nets it rerouted was not listed. How the router limited that route to the
nets near the changed ones was not read in the router, and it is the
incremental route that trials A and C could not make, whether kept nets
lost their guides or kept them. For an
ECO ``signoff help closing`` gives the sequence ``global_route
-start_incremental``, the edits, legalization, ``odb::dbWire_destroy`` on
changed nets, ``global_route -end_incremental``, ``detailed_route``.
Running the repair's own changes through it is the next step; it was not
tried in this session.

7 Not done
==========

Trials A, B and C ran on the run of 45e247e only, whose base route had no
cell cuts. Trial B's own antenna round was not measured. No failing net
of trial A was drawn, and the special-net recipe was not tried.
