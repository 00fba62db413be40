.. ===========================================================================
.. route_eco.rst
.. Run record: post-route repair stage and its trials
.. ===========================================================================

==============================
Post-route repair trials
==============================

1 Stage
=======

Global routing repairs nothing in this flow, so the first pass carried
1,231 slew and 62 capacitance violations and a ``clk_px`` WNS of -1.78 ns
into detailed routing. The post-route repair takes them on in the routed
database. ``make eco`` reads the finished database of the base run and
writes its result as ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the flow
variant ``eco``. The flow's own final report and GDS steps then build
``6_final.odb``, ``.v``, ``.def``, ``.sdc`` and ``.gds`` there, and
``make signoff`` judges that variant. The variant also holds copies of the
base run's ``1_2_yosys.v``, ``1_synth.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb``, because sign-off and the stage-margin
check read them from the variant that they judge. One round of
``flow/lib/route_eco.tcl`` does the following:

#. Both corners are extracted from the routed wires with sign-off's rules
   (max calibre at slow, min calibre at fast) in a session of their own,
   and read back with ``read_spef -corner``.
#. Fillers are removed, and every cell's master, place and pin nets are
   noted.
#. The nets on paths within 0.2 ns of the setup margin or below the hold
   margin, and the nets over a slew or capacitance limit, lose their wires
   and are routed globally, so that buffering finds a global route for
   them.
#. ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``
   run with the flow's margins, inside ``global_route -start_incremental``.
#. Unchanged cells are set ``LOCKED`` for ``detailed_placement`` and
   ``PLACED`` again after it.
#. Every net on a pin of a new, resized, moved or reconnected cell, or of a
   removed one, loses its wires, and ``global_route -end_incremental``
   routes them.
#. ``detailed_route`` runs. If it stops on DRT-1231, the nets named there
   lose their wires too and the route starts again, at most three times.
#. ``check_antennas`` decides up to two rounds of ``repair_antennas`` and
   ``detailed_route``.
#. Fillers are placed, supplies connected, and the result is extracted
   again for the figures after the round.

The thread count is ``DSU_ECO_THREADS`` (8 in the flow settings). Every
figure of a round is logged as an FLW-0921 line.

The stage has changed since these trials (``runs/full_signoff.rst``,
sections 3 and 4): antennas are repaired and SRAM inputs buffered on the
routed wires first; repair runs on the placement estimate with the
extraction read over it and without the global router; after
legalization every signal net loses its wires and is routed again,
globally with the base run's arguments and in detail on 14 threads; the
whole route is saved before the antenna round, and stands if that round
fails; and fill runs in a session of its own, which also renames nets
that bear an instance's name. The steps above are kept as the record of
the trials.

2 Trial on a routed database
============================

The trial database was the routed result of a detailed route cut off after
its first pass (``-droute_end_iter 1``), with 18,157 routing violations
left. It came from the first pass's placement and clock tree (RTL of commit
0ebaf14), routed globally without antenna repair. The database is dirty, so
its timing says little about the block, and the trial shows only that the
stage runs and what it changes. The round ran on 4 threads with
``DSU_ECO_ROUTE_PASSES=1``, a trial setting that cuts detailed routing
after its first pass and leaves the antenna rounds out. It was started
through the make file targets of the repair variant (``trial_eco``, from
the base variant ``trial``), so the copies of the stage databases, the
repair, ``do-6_report``, the SDC copy and ``do-gds`` all ran from the
Makefile's rules.

The table gives the figures that the round logged. Setup is ``clk_px`` at
ss 1.60 V 100 C with max calibre extraction, hold the worst at each corner.

==================== ========== ========== ========== ============ ============ ====== ======
Point                WNS (ns)   TNS (ns)   Endpoints  Hold ss (ns) Hold ff (ns) Slew   Cap
==================== ========== ========== ========== ============ ============ ====== ======
Routed, extracted    -5.115     -83.0      199        +0.285       +0.024       2,892  168
After repair_design  -0.668     -11.3      41         +0.044       -0.006       9      1
After setup repair   +0.008     0.0        0          +0.044       -0.006       9      1
After hold repair    +0.008     0.0        0          +0.518       +0.150       9      1
Rerouted, extracted  -2.255     -54.4      166        +0.278       +0.027       1,544  31
==================== ========== ========== ========== ============ ============ ====== ======

The figures during repair count the nets that repair added or changed at
the library's wire load (EST-0027), because the timer takes no estimate
beside extracted parasitics (EST-0104). The last row, extracted again after
routing, is the one that counts. Repair reckoned +0.008 ns, and the
extraction after one pass of routing gave -2.255 ns, so the wire load hides
most of what the new nets cost on this database. Detailed routing began
from 28,371 violations and ended its pass with 19,276, against 18,157 in
the trial database, and ``check_antennas`` found 772 nets in violation.
Every SPEF read warned of a few scan port buffer nets that the timer could
not find by their escaped names (STA-1650, 276 lines in the round).

.. code-block:: text

   [INFO FLW-0925] 2696 nets on failing paths or limits, 2696 of them unrouted
   [INFO RSZ-0039] Resized 117 instances.
   [INFO RSZ-0038] Inserted 13 buffers in 137 nets.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 26 instances.
   [INFO RSZ-0032] Inserted 393 hold buffers.
   [INFO FLW-0922] 106406 unchanged cells locked for legalization
   [INFO FLW-0923] 3214 nets changed, 2425 of them unrouted

Legalization moved 537 cells, at most 114.3 um. The run times are given
below.

======================================= ============
Step                                    Time
======================================= ============
Extraction of both corners              214 s
Global route of the 2,696 nets          81 s
repair_design                           30 s
repair_timing -setup                    25 s
repair_timing -hold                     12 s
global_route -end_incremental           6 s
detailed_route, one pass                2,245 s
Extraction after routing                128 s
Repair step in all (``6_1_fill.odb``)   52 min
Final report (``do-6_report``)          9 min
GDS (``do-gds``)                        1 min
======================================= ============

The whole chain took 62 minutes, with a peak of 10.6 GB. The flow's own
final report, which reads one SPEF from the platform's rules for both
corners, gave a setup worst slack of -1.868 ns and a hold worst slack of
-0.016 ns on the same database.

The project's stage-margin check then ran on the repair variant with
``make stage-margins VARIANT=trial_eco`` in 8.7 minutes. It found the
copied stage databases and read the same routed slack as the round.

.. code-block:: text

   Stage      Database      Parasitics      Clocks      WNS (ns)    Margin      Less    Routed  Verdict
   synthesis  1_synth.odb   none            ideal        -84.923     0.000   -84.923    -2.255  PASS
   placement  3_place.odb   placement       ideal         -1.496     3.900    -5.396    -2.255  PASS
   clock      4_cts.odb     placement       propagated    -0.626     3.350    -3.976    -2.255  PASS
   route      5_1_grt.odb   global_routing  propagated    -5.421     0.400    -5.821    -2.255  PASS

3 Repair on global routes
=========================

An earlier form of the script, with global-route parasitics in place of
extraction and no detailed routing, ran on the first pass's
``5_1_grt.odb`` in 12.6 minutes on 4 threads. It took setup from -1.775 to
-1.176 ns (TNS -211.9 to -28.2 ns, 342 to 43 endpoints), slew violations
from 1,231 to 13, capacitance violations from 62 to 2 and the fast-corner
hold from +0.121 to +0.150 ns. The first pass's hold figure of +0.121 ns is
the fast corner's. Its slow-corner hold was +0.424 ns.

4 Faults met on the way
=======================

The round was first taken through to detailed routing on the flow's small
example block (ORFS ``gcd`` on sky130hd, built under ``build/`` only),
because each attempt there takes about two minutes. Four faults came up,
and the script now avoids each.

- Extraction inside the session left wires that detailed routing then
  rejected (DRT-1010, a non-orthogonal wire on a net that nothing had
  changed). Extraction now runs in a session of its own.
- ``repair_antennas`` before detailed routing, with some nets unrouted,
  left wire pieces behind. Detailed routing then counted 1,200 violations
  and stopped on DRT-1231. Antenna repair now waits until every net is
  routed.
- Buffering on a net that still had its detailed wires stopped with
  RSZ-0074 (a tree from global routes that reached one pin of two), or
  crashed in buffer removal. The nets that repair works on now lose their
  wires and are routed globally first.
- Detailed routing stopped on DRT-1231 at a pin of a cell that repair had
  not touched (``_179_/X``). With that net's wires taken, the next attempt
  went past pin access. The final form of the round met no DRT-1231 there,
  and ended with no routing and no antenna violation after a detailed
  route of 87 s.

The small block's conb cells had been placed without the padding that this
flow sets, so ``check_placement`` failed there on one cell (DPL-0011) and
was let through for those runs only. Its setup miss of about 4 ns is far
beyond repair. The round reckoned -3.803 ns from -3.903 ns, and the
extraction after routing gave -3.917 ns, because the nets that repair adds
are timed at wire load until they are routed.

5 Not run or not met
====================

No clean routed database of the block existed, so the stage has not yet
produced a database that sign-off can judge, and its slack after a full
detailed route is unknown. One round on the trial left -2.255 ns where its
repair had reckoned +0.008 ns, so whether one round closes a clean
database is open. On the block, DRT-1231, the antenna rounds and the
fallback to legalization with every cell free were not reached. The
``eco`` target itself, which starts from ``make finish``, was not run, nor
was ``make signoff`` on the ``eco`` variant.

The trial's ``global_route -start_incremental`` wrote its congestion report
into the project root, in a file named after the command. The call now
names its report file under the reports folder. That form ran only on the
small block, which has no congestion to report.
