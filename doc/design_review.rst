.. ===========================================================================
.. design_review.rst
.. Findings of the plan's design review and their cover
.. ===========================================================================

====================================
DSU design review findings
====================================

1 Review
========

The architecture plan was reviewed against the requirements before any
design work, from three sides: ordinary operation, limits and mode changes,
and the budgets. Each finding below was shown with a concrete failing case,
and the plan was corrected before the specification was written. A second
reading of the corrected plan found six more cases (section 3).

2 Findings of the first review
==============================

The table gives each finding, its severity, the fix taken into the plan and
the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Merged-away labels were freed only when their whole blob ended, so a
       streak with a speck every four rows held one label per speck and ran
       out of labels with one blob open.
     - high
     - Labels name blobs only. The label maps hold each stored run's blob, so
       a merged-away label is free once its record is folded into the winner.
     - Bench run ``labels``
   * - 2
     - With labels stored in the line buffer, 128 open blobs and 128 stale
       labels filled the 256 labels, and the next isolated run was dropped.
     - high
     - As for finding 1. The line buffer holds start and end only, and both
       label maps are rewritten on every merge.
     - Bench run ``labels``
   * - 3
     - Record updates forwarded only between adjacent cycles, while a write
       lands two edges after its read, so dotted runs under one run kept one
       update of three.
     - high
     - Every record read is compared with all pending writes and the newest
       is forwarded. A port 1 read never addresses the word written on port 0
       in the same cycle.
     - Bench run ``forwarding``
   * - 4
     - Ended blobs kept their labels until their record left, so rows of 128
       blobs ending and starting dropped runs with fewer than 256 open.
     - high
     - A blob ends as soon as the walk passes its last previous-row run
       untouched. The specification states the label capacity and the drain
       rate.
     - Bench run ``capacity``
   * - 5
     - Under back-pressure longer than a row, records were dropped after a
       row, and the summary record with them.
     - high
     - Records are never dropped. Waiting blobs keep their labels, new runs
       are dropped and counted, and the summary has its own register.
     - Bench run ``backpressure``
   * - 6
     - A clk_px reset mid-sheet misframed the rest of the sheet, and a clk_rec
       reset made the FIFO look empty, so records vanished uncounted.
     - high
     - A start-of-sheet kind frames sheets. While the reader is in reset the
       FIFO looks full to the writer, and records lost to a reset are counted.
     - Bench run ``resets``
   * - 7
     - A tolerance write right after an end of sheet was applied while the
       sheet's last pixels were still in the pipeline.
     - medium
     - Tolerance, severity and threshold writes go to shadow copies, made
       active by a sheet marker at the stage that reads them.
     - Bench run ``config``
   * - 8
     - A 20-bit severity sum saturated on an ordinary two-row line.
     - medium
     - Records hold a 28-bit sum, sent as a 4-bit exponent and a 16-bit
       mantissa.
     - Bench run ``limits``
   * - 9
     - The one-cycle merge as first planned took about 15.1 ns at ss with OCV.
     - high
     - Both labels are read a cycle ahead into registers that the relabel
       also rewrites, so the merge cycle holds only compare, select,
       broadcast, equality and write.
     - Placed timing at ss of the merge path, in the placement run record
   * - 10
     - The macro rows could not be both flush with the core edge and 40 um
       in, and row-end macros had no channel for their side pins.
     - medium
     - Macros sit 40 um in from the core edge with a 60 um channel on both
       sides, row ends included.
     - Floorplan check in CI (``scripts/check_floorplan.tcl``) and the placed layout picture
   * - 11
     - The planned size differed from the locked figure, with no tally by
       unit.
     - medium
     - The plan gives a tally by unit, and the locked figure is a ceiling at
       twice the estimate.
     - Cells by unit at the first synthesis, in the synthesis run record
   * - 12
     - The latency budget left out the macro's input register and the first
       square root, so L was at least 38.
     - medium
     - L is 38 at every DE_FRAC_BITS setting, with 2 cycles of reserve under
       40.
     - Bench figure ``latency_cycles`` (38), and the delta E unit test at DE_FRAC_BITS 8, 10 and 12 (30 stages each)

3 Cases of the second reading
=============================

A second reading of the corrected plan found the six cases below. Each was
fixed in the specification and the RTL before the units were written, and
each has a directed test that runs on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Shadow copies made active by the end-of-sheet marker let a tolerance
       written between sheets take effect one sheet late, or half on the
       next sheet when the writes straddle the marker.
     - high
     - The copies become active when the start-of-sheet marker reaches the
       stage that reads them, so a sheet is judged with every value written
       before its start.
     - Bench run ``config``; front-end unit test
   * - S2
     - With every word ignored until a start of sheet after reset, the first
       sheet after a reset could not be configured and was scored from
       unknown tables.
     - high
     - After a reset the block is outside a sheet, so configuration writes
       are accepted at once and only pixels and end-of-sheet words are
       dropped until a start of sheet.
     - Bench runs ``config`` and ``resets``
   * - S3
     - A long run over 256 one-pixel runs took 256 walk cycles after its
       end, and the runs that ended meanwhile were lost with no run queue.
     - high
     - The walk runs in step with x and retires each overlap while the run is
       still open, and the run's totals are added when it ends.
     - Bench run ``limits``; labeler unit test ``long_run_overlaps``
   * - S4
     - y_max was taken from the row counter when a blob left, so a blob that
       waited for the FIFO got a later row.
     - medium
     - When the walk finds a blob ended, its record is rewritten in the
       96-bit output format with y_max, and the label waits with it.
     - Bench run ``backpressure``; labeler unit test ``back_pressure``
   * - S5
     - A crossed asynchronous reset cleared the FIFO read pointer while the
       transmitter captured a record, which could then be corrupt or stale.
     - high
     - The FIFO pointers have no asynchronous reset. A reset requests a
       clear, the other domain stops and acknowledges, and both pointers are
       then cleared in their own domains.
     - Bench run ``resets`` (eight resets while the transmitter loads);
       record path unit tests and state search
   * - S6
     - A second sheet that ended while the first sheet's summary waited
       overwrote the one summary register, and blobs of both sheets shared
       the labels with no sheet mark.
     - high
     - A start of sheet that finds a summary waiting begins an unlabeled
       sheet, scored but not labeled and counted in ``sheets_unlabeled`` of
       the next summary.
     - Bench runs ``backpressure`` and ``flush`` (starts of sheet in the
       last cycle that is not labeled and the first that is); labeler unit
       test ``sheet_unlabeled``

4 Findings of the full sign-off run
===================================

The first whole ``make signoff`` (``runs/full_signoff.rst``) left the
classes below open. The table gives each cause as found, the fix and the
run that judges it (``runs/closure.rst``). A class that stays open is in
``signoff/pending`` with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Setup at ss missed by 0.693 ns on 25 endpoints, all in the
       labeler's flush loop, a decode of the registered label, a mask and
       a 256-bit search in one cycle.
     - high
     - The pending set is registered with the found label cleared, by a
       two-level prefix search, cycle for cycle the same at the ports.
     - Closure run, sections 4 and 7; ``tests/formal/labeler_flush``;
       bench run ``flush``
   * - C2
     - Global routing overflowed 45 to 53 times, every overflow in the
       routing cells along the north macros' dout1 pin edge.
     - high
     - Both macro rows' top edges 0.5 um above the 6.9 um routing grid.
     - Closure run, section 6 (no overflow)
   * - C3
     - 280 antenna nets after routing, and the antenna round stopped with
       DRT-0352.
     - high
     - Antenna repair at global route with a 30% margin, on a route with
       no overflow.
     - Closure run, sections 6 and 7
   * - C4
     - 369 slew and 14 capacitance pins over their limits at ss, one an
       SRAM output routed 343.7 um round overflowing cells.
     - high
     - Capture registers held in regions at their pins, 20% slew and
       capacitance margins from the measured wire detour, SRAM inputs held
       to 0.5 ns.
     - Closure run, section 7
   * - C5
     - clk_px register skew 1.051 ns at ss and insertion 4.667 ns, the
       tolerance gate's registers on a tree of their own 0.45 ns late, one
       register on a trunk buffer.
     - high
     - Clock gates moved onto the register tree, registers on trunk nets
       moved to leaves.
     - Closure run, section 5
   * - C6
     - RC correlation: 88 of 500 paths outside the bounds, mostly nets
       routed round macros and the labeler's loop.
     - medium
     - The overflow and the loop that caused the detours are removed.
     - Closure run, section 7
   * - C7
     - The post-route repair routes every net again, which lost its setup
       gains, where the plan asks for an incremental ECO.
     - medium
     - Only the changed nets are routed again, each detailed route in a
       session of its own, in two rounds (finding W2). Before that, a
       trial on the release run's block ended with 197 violations, routing
       only changed nets in one session stalled at 11,000 to 15,000, and
       base guides for unchanged nets in the whole reroute kept none of
       the gains (-3.195 ns against -3.215).
     - ``runs/eco_changed.rst``; ECO routing trials
       (``runs/eco_guides.rst``)
   * - C8
     - The trunk's twin leaf nets bore their buffers' names, so the base
       netlist could not be read back.
     - medium
     - The twin nets are named ``clknet_twin_*``.
     - Closure run, equivalence and gate-level simulation
   * - C9
     - The clock and RC-correlation faults could not be shown while those
       checks failed on the design.
     - medium
     - Follows C5 and C6.
     - Closure run, section 7

5 Verification gaps
===================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Under back-pressure the bench accepted any record order and summary
       count that the model bracketed, because the model ran at its own
       clk_rec phase.
     - medium
     - The model runs at the bench's phase with rec_tready registered each
       clk_rec edge and exact waits, and the bench checks every record
       beat against one value (interface, section 9).
     - All bench runs; ``capacity`` fails at another phase
   * - V2
     - The four surviving mutants rested on a written argument.
     - low
     - Formal miters against the mutated modules: the ``head_index``,
       ``count_lost`` and ``fetching`` mutants (29, 92 and 105 in the draw
       of commit 45e247e) are proven equivalent at the ports; the
       ``stage2_writes`` mutant (100) is undecided, proven only under the
       labeler's label order as an unproven input rule. The ``used_more``
       mutant (25) is caught by bench run ``flush``.
     - ``tests/formal/mutants.py``; ``runs/mutant_survivors.rst``

6 Findings of the closure and release runs
==========================================

The closure run (``runs/closure.rst``) and the release run
(``runs/release.rst``) left or found the classes below. A class that
stays open is in ``signoff/pending`` with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 13 antenna nets after the post-route repair, whose whole reroute
       repaired no antenna on its global route.
     - high
     - Antenna repair on the repair's own global route.
     - Release run, section 3 (no antenna violation)
   * - R2
     - Setup at ss -2.112 ns in the closure run and -0.758 ns in the
       release run; the global router lays the delta E unit's nets round
       its table cells, where routing demand is 2 to 3.4 times the
       block's mean.
     - high
     - Partial blockages at 75% over the table units' bins after global
       placement and a second placement pass, with SRAM-pin and port
       cells held and cells far from the tables returned.
     - Spreading trial (global route -1.150 ns against -2.017 on the
       release placement); routed figures open
   * - R3
     - The labeler's flush registers and the tolerance unit's stage 37
       fail setup by up to 0.339 and 0.758 ns in the release run.
     - high
     - The flush search runs on both label sets and the first-cycle flag
       selects the results. The severity product moves to a stage 38 on
       the run builder's side, and the score latency stays 38.
     - Labeler flush proof in ``tests/formal/labeler_flush``, top
       testbench; routed timing open
   * - R4
     - One DRC marker (ct.2, mcon spacing): a router mcon on the li1 part
       of an sdfstp_1 SET_B pin, 0.085 um from the cell's own cut, not
       seen by the router's check.
     - high
     - The platform's cell LEF leaves out that cut and seven others. They
       are read from the cell GDS and added to the masters as
       obstructions before each detailed route.
     - Own KLayout check of the release block with the net rerouted
       (``runs/cell_cuts.rst``); sign-off on a whole run open
   * - R5
     - clk_px register skew 0.639 ns at ss; the gate buffer moved up a
       level did not reduce it, since the spread is the ungated tree's.
     - medium
     - Unused gate-tree buffers taken off the port net, twins dropped,
       SRAM clock pins on leaves of their own, early branches delayed
       by clkbuf_2 buffers and smaller drivers.
     - Clock balance trial (skew 0.205 ns at the tree step against
       0.533); routed figures open

7 Findings of the run of 7ba1a42
================================

The run of 7ba1a42 (``runs/closure3.rst``) and the readings and trials
made on its databases found the classes below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Setup fell from -2.06 ns at the tree step to -10.79 ns at global
       route. The labeler's two 256-bit label searches hold about 1.5
       times the labeler's signal pins per unit area, and the global
       router removed their horizontal overflow by detours of up to
       580 um.
     - high
     - Partial blockages at 60% over labeler bins of 0.16 signal pins per
       um2 or more, in the spreading step after global placement.
     - Labeler spreading trial (global route -1.52 ns against -10.79,
       ``runs/labeler_spread.rst``); whole run of 7751ef4 (global route
       -1.59 ns, 2 labeler endpoints of 15 failing after repair, at
       -0.15 ns at worst, ``runs/closure4.rst``)
   * - W2
     - Routing only the changed nets after repair stalled at 11,000 to
       15,000 violations. The router keeps its state between calls in a
       session, and the call after a stop on a pin without access point
       started from the stopped call's partial routing.
     - high
     - Each detailed route of the repair runs in a session of its own,
       and a stop starts a new session. Only changed nets are routed
       again, in two rounds.
     - ``runs/eco_changed.rst`` (no violation in either round)
   * - W3
     - The repair's estimate of changed nets is optimistic in the labeler
       hot spot: a register output net that the second round loaded
       routed at 0.124 pF against 0.030 pF, and the round's -0.250 ns
       estimate read -1.292 ns.
     - high
     - Follows W1.
     - Open: in the run of 7751ef4 the first round's -0.201 ns estimate
       routed at -1.101 ns (its paths were not read), and the second
       round finished at -0.281 ns (``runs/closure4.rst``)
   * - W4
     - The routed clk_px tree reads 0.4 ns wider than its estimate. Last
       level nets routed round SRAMs (1.50 times the estimate's length at
       the median) and default-rule nets coupled in the labeler branch
       (0.205 to 0.230 fF/um against 0.171) slow the clkbuf_16 stages.
       The 13 tt slew pins lie on one leaf net stretched over 232 um and
       on the min_area gate's unbuffered last net.
     - high
     - Read data strips clocked from buffers of their own over the side
       channels, a double-spacing rule two or more levels above the
       leaves, a 50 um bound on registers moved to leaves, leaf buffers
       below gates whose edges pass 0.20 ns.
     - ``runs/clock_routed.rst``; clock slew at tt met in the run of
       7751ef4, before these changes; the changes judged at global route
       (skew 0.379 ns against 0.462, ``runs/clock_strips.rst``); routed
       skew open

8 Findings of the run of 7751ef4
================================

The run of 7751ef4 (``runs/closure4.rst``) found the classes below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Sign-off failed the clocks check on its pending row alone: clock
       slew at tt had no pin over 150 ps, and the row that held the 13
       pins of the run of 7ba1a42 open had gone stale.
     - low
     - The row was removed.
     - ``signoff/pending``; the next whole run
   * - X2
     - 13 of the 15 failing setup endpoints and the worst slew pins
       (3.71 ns at ss) lie in the delta E unit, most in its T-weight
       table, whose cells sit under the spreading step's 75% blockages,
       and first CORDIC reciprocal; 2 are in the labeler (-0.15 and
       -0.03 ns). The nets behind the worst slew and capacitance pins
       grew seven to ten times their pin span when a repair round routed
       them again (0.018 to 0.127 pF on a 76 um span).
     - high
     - The cause was read (``runs/eco_detours.rst``): the repair counted
       every net of a changed cell as changed, and its global route of
       the changed nets took the layer adjustments on top of the kept
       wires. Both were changed. On the same base route the second
       round then read -0.168 ns with 69 slew pins (-0.281 ns and 177
       before). The delta E endpoints remain (section 9).
     - ``runs/eco_detours.rst``; open until a whole run
   * - X3
     - Two nets break an antenna rule after the second repair round: the
       net of an SRAM input buffer that the repair placed (met3, 7406.74
       against 7294.76) and a scan enable net in the blob store (met1,
       444.72 against 400).
     - medium
     - The SRAM input net was a tie net: the placement left 40 tie cells
       up to 1.4 mm from their SRAM pins. A step ahead of the repair
       moves each tie cell beside its load and removes its diodes, and
       antenna repair may run a second round. The scan enable net was
       not drawn.
     - ``runs/eco_detours.rst``, section 7; open until a whole run

9 Findings of the repair of d527269
===================================

The base stages of 6042b10 with the repair of d527269
(``runs/closure5.rst``, partial sign-off) found the classes below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The repair's antenna repair stopped with GRT-0183 (heap underflow
       in 3D maze routing) when its global route took the layer
       adjustments on top of the kept wires.
     - high
     - The repair's sessions route globally without the adjustments.
       It stopped again without them in round 1 of the run of 3ee7a5d,
       right after the router disabled a clock net's wire rule, so the
       repair session now takes the tree's wire rules off as well. That
       round then passed its antenna repair, and both rounds of the
       repair of 3ee7a5d ran to their end with the change.
     - ``runs/eco_detours.rst``, section 8; ``runs/closure6.rst``,
       section 6; ``runs/closure7.rst``, section 2
   * - Y2
     - The port ``scan_out[6]`` reads 2.447 ns of slew at ss: its scan
       output buffer sits by the chain end, 2.95 mm from the port.
     - medium
     - Commit e715280 places each scan output buffer at its pin, so
       that the distance falls on the chain end's net, which repair
       buffers. No layout has yet been routed with it.
     - Open
   * - Y3
     - 15 setup endpoints miss by up to 0.160 ns at ss, led by the delta E
       unit's T-weight table and stage 19. On the detour trial's worst
       path the launch clock read 3.739 ns and the capture clock 3.325 ns
       under 5% OCV, with 0.253 ns of common-path credit, so the long
       tree costs about 0.16 ns.
     - high
     - Not yet changed. The clock depth change shortens the tree.
     - Open

10 Findings of the run of 3ee7a5d
=================================

The repair and sign-off of the run of 3ee7a5d (``runs/closure7.rst``)
found the classes below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Setup at ss fails by 2.837 ns on 114 endpoints, led by the delta
       E unit's stage 16, whose subtract synthesis built as a ripple of
       12 ``maj3_4`` cells that no sizing can shorten. The default ABC
       script maps for the fewest cells in series, whatever their delay.
     - high
     - Commit e642b7a maps the delta E unit with the sized script. The
       path takes 5.77 ns at synthesis against 12.66 ns, for 15,838
       more cells. The unit's table terms are modules of their own, and
       commit 4915552 maps the four slowest of them (sc, tw, rs, sqrt)
       with the sized script too. On the run of 4915552 setup is met at
       every corner, worst +0.008 ns at ss, outside the delta E unit.
     - ``runs/synth_paths.rst``, ``runs/closure9.rst``; closed
   * - Z2
     - 131 slew and 8 capacitance pins at ss after repair, on nets that
       round 2 routed again with detours (about 600 um of wire on a
       47 um span), while its global route kept 11 overflows. No step
       after the last route repairs slew.
     - high
     - Commit 6944d4a adds a third round that repairs slew and
       capacitance alone. On the run of c3e3e94 repaired at cea4d62 no
       repair round's global route overflowed and no capacitance pin is
       over. On the run of 4915552, 55 slew pins at ss read up to
       1.166 ns, on six nets of ``u_tetra_scan`` loaded with antenna
       diodes.
     - ``runs/closure9.rst``; open for the 55 pins
   * - Z3
     - ``clk_px`` register skew 0.886 ns and insertion 4.380 ns at ss on
       the first whole run of the clock depth change, against 0.392 and
       4.069 ns before it. The unrepaired block reads the same, so the
       tree step leaves the spread. Of the 78 registers over 4.0 ns, 69
       sit on eight leaves under one ``clkbuf_8`` that drives 0.209 pF
       behind a delay buffer of the balance. That buffer sits at
       (2,992, 857) um, in the crowded labeler column of finding Z4. In
       the run of e715280 the tree step also left a cone of six buffers
       ending in a ``bufinv_16`` dummy load on the ``clk_px`` port
       buffer, which made every ``clk_px`` sink about 0.23 ns later.
     - high
     - Commit d310e3a counts a dummy load as no sink, so that the cone
       is removed; the run of c3e3e94 reads registers 3.693 to
       3.880 ns at its tree step against 4.003 to 4.180 ns. Commits
       a17598b and cea4d62 narrow the spread on the extracted tree in
       the last repair round. The repaired block of the run of 4915552
       reads 0.329 ns of skew and 3.950 ns of insertion at ss.
     - ``runs/closure9.rst``; open for the skew
   * - Z4
     - The labeler near x = 3,000 um is crowded. The repair rounds of
       3ee7a5d found global-route cells there with no capacity left, and
       the global route of e715280 ended with 16 overflows there and a
       labeler net of 0.52 pF. Its tree step's database packs labeler
       cells into one column of 34.5 um bins at x = 3,002 um to about
       the whole bin area, against 0.36 on average.
     - high
     - The cause is the spreading step, which moved every cell and put
       the far ones back, onto the cells that the blockages had pushed
       out. Commits 4ac5e23 and c3e3e94 hold the far cells during the
       refinement instead. The global placement of c3e3e94 has no
       15-row bin over 0.60 of its area (121 in e715280), and neither
       its global route nor any repair round's has an overflow.
     - ``runs/closure8.rst``; closed

11 Findings of the run of 4915552
=================================

The run of c3e3e94 and the run of 4915552 (``runs/closure8.rst``,
``runs/closure9.rst``) found the classes below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z5
     - 50 ``u_config`` shadow register clock pins over 150 ps at tt, up to
       201 ps, on the leaves that the tree step adds below the
       configuration unit's clock gates. The step grouped their registers
       within 100 um in x only, so a leaf could span the rows.
     - high
     - Commit 142ce5e groups them within 100 um in y as well. On the run
       of 4915552 the 17 gated nets took 61 leaves and every register
       clock pin is within 150 ps at tt.
     - ``runs/closure9.rst``; closed
   * - Z6
     - Sign-off's structure check fails on ``clkload171.A``, a dummy load
       of the tree builder that the read data strip step left without a
       driver when it removed an emptied leaf with its net.
     - medium
     - Commit 2d23ed0 removes every buffer or inverter whose signal pins
       have no net after the last repair round, and commit ac797e7
       removes such dummy loads with their leaf in the strip step. A layout with
       ac797e7 has not run.
     - ``runs/closure9.rst``; open until a layout with ac797e7
   * - Z7
     - RC correlation 204 of 500 paths outside on the run of 4915552,
       142 of them labeler paths from ``operation_in_current`` whose delay
       the estimate reads 3.2% low. With setup met these paths make up a
       third of the 500 worst.
     - high
     - Commit e049146 takes the signal wire factor to 1.16, which reads
       31 of the 500 outside on the same routed block. A layout built with
       it has not run.
     - ``runs/closure9.rst``; open
