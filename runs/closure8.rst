.. ===========================================================================
.. closure8.rst
.. Run record: the run of c3e3e94
.. ===========================================================================

=============================
The run of c3e3e94
=============================

1 Run
=====

Commit c3e3e94 carries three changes over the stopped run of e715280
(``runs/closure7.rst``, section 7):

* d310e3a: the removal of the emptied gate tree after the tree step
  counts a dummy load (a buffer or inverter whose output drives nothing,
  ``bufinv`` cells included) as no sink. In the run of e715280 a cone of
  six cells under ``clkbuf_0_clk_px``, which ended in the ``bufinv_16``
  dummy ``clkload1``, stayed on the ``clk_px`` port buffer. That buffer
  drove 0.361 pF there against 0.177 pF in the run of 3ee7a5d, and every
  ``clk_px`` sink came about 0.23 ns later at ss (OpenSTA on the tree
  step's database with the placement estimate: port buffer 0.533 against
  0.433 ns, tree root 0.443 against 0.310 ns).
* 4ac5e23 and c3e3e94: the labeler and delta E spreading
  (``place_spread.tcl``) holds every cell more than four bins from a
  blocked bin in place during its refinement, instead of moving every cell
  and returning the far ones afterwards, and stops the refinement at an
  overflow of 0.15 over the moving cells.

The run went on in a checkout of its own with the synthesis and
floorplan of the run of e715280, whose inputs are the same, and ran
``make eco`` from global placement on, started at 17:30 UTC on
2026-12-26. The spreading scripts of the checkout were brought to their
committed content before the flow read them (the timing-driven pass runs
first, for 55 minutes), so the stages from global placement on are those
of c3e3e94.

2 Placement density
===================

The old refinement moved every cell and put the cells more than two bins
from a blocked bin back where the timing-driven pass had placed them.
The cells that the blockages had pushed out, beyond the two bins, then
lay on top of returned ones, and detailed placement packed them into a
column. Counted in bins of 15 rows (40.8 um) by cell centre, over the
whole core:

============================== ======= ======= ======= =========
Database                       > 0.6   > 0.7   > 0.8   Largest
============================== ======= ======= ======= =========
e715280, global placement      121     90      53      1.00
c3e3e94, global placement      0       0       0       0.60
============================== ======= ======= ======= =========

Before the change the script was run by hand on the detailed placement
of e715280 (regions removed, which the flow adds only after the
spreading), as a trial of the held refinement: with a two-bin window 13
bins stayed over 0.8, with three 2, with four none (largest 0.78), and
the refinement converged in 142 to 149 iterations with the wire length
within 0.5%. In CI's placement without timing weights the held
refinement stalled at an overflow of 0.106 and diverged (GPL-0305) with
a target of 0.1, so c3e3e94 stops it at 0.15 over the moving cells,
about 0.1 over all cells, and tries 0.25 and then no refinement if a
target is not reached. On the CI placement it converged in 151
iterations and left no bin over 0.57. In this run the refinement held
47,909 cells and converged in 198 iterations.

3 Stages
========

Figures from the flow's own reports at ss.

==================== ============ ============ ============ ==========================
Stage                3ee7a5d      e715280      c3e3e94      Note
==================== ============ ============ ============ ==========================
Detailed placement   -1.97        -1.08        -1.25        WNS (ns); TNS -164.6, -28.9, -19.2 ns
Tree step, clk_px    3.539-3.737  4.003-4.180  3.693-3.880  registers before the balance (ns)
Global route         none         16           none         overflows after the extra iterations
Global route WNS     -4.06        -33.47       -1.47        TNS -203.57, -838.66, -26.75 ns
==================== ============ ============ ============ ==========================

The worst placed path of c3e3e94 is in the delta E sine-cosine table
(``u_de2000/u_sc/table_d[8]`` to ``value[15]``, -1.250 ns), then the
labeler (``flush_pending[7]`` to ``compare_label[1]``, -0.888 ns); the
stage 16 path no longer fails. The tree step removed 10 buffers without
a sink (4 in e715280). The project's clock report on the global-route
database, on the placement estimate, reads ``clk_px`` registers 3.704 to
3.948 ns (skew 0.244 ns) and macros within 0.386 ns of the register
mean.

4 Routed block before repair
============================

Detailed routing took 71.8 minutes with 14 threads and ended with no
violation after 15 optimization iterations (49,314 at the first). The
flow's final report of the unrepaired block, on its own extraction at ss,
reads:

============================== ============ ============
Figure                         3ee7a5d      c3e3e94
============================== ============ ============
Setup WNS (ns)                 -5.05        -1.52
Setup TNS (ns)                 -125.34      -19.51
Hold at ss (ns)                +0.045       +0.085
Slew violators                 1,427        1,408
============================== ============ ============

The worst routed path before repair runs inside the delta E unit's
CORDIC, from ``u_de2000/front[1].u_cordic/line_step[3]`` to
``recip[13]``. The slew count is the flow's, at the flow's own margins, before any
repair. Sign-off read -5.995 ns of setup on the unrepaired block of
3ee7a5d (``runs/closure6.rst``).

The project's checks on this unrepaired block (``6_final.odb`` of the base
variant), each on its own extraction:

* ``clock-report``: FAIL at ss, ``clk_px`` registers 3.633 to 4.039 ns,
  skew 0.405 ns against 0.30 and insertion 4.039 ns against 4.0; macros
  within 0.448 ns of the register mean; ``clk_rec`` 0.050 ns. At ff
  ``clk_px`` registers read 0.137 ns of skew. The unrepaired block of
  3ee7a5d read 0.966 and 4.443 ns, the repair of d527269 0.392 and
  4.069 ns. An OpenSTA session on the same extraction counts 191
  registers over 3.95 ns, on 25 leaves of 7 to 11 registers each, none
  of them dominant; the latest register's path passes two delay buffers
  of the balance (``clock_delay_13`` and ``clock_delay_714``).
* ``rc-correlation``: FAIL, 163 of 500 paths outside the bounds at ss
  (102 over 10% on wire capacitance, worst 37.4%; 154 over 3% on delay,
  worst 14.2%), against 225 on the repaired block of 3ee7a5d and 104 on
  the repair of d527269.
* ``sram-pin-slew``: FAIL, 63 of 466 SRAM inputs over 0.5 ns at ss (worst
  ``u_table_ref_1/u_macro/addr1[5]`` 1.028 ns), 3 at tt, none at ff;
  the unrepaired block of 3ee7a5d had 50 at ss, and its repair left 1.

The flow's final report lists no scan output among its slew violators;
that of the unrepaired block of 3ee7a5d listed ``scan_out[6]`` at
1.90 ns, whose buffer commit e715280 places at its pin.

5 Repair
========

The post-route repair (``make eco``, three rounds) started at 21:23 UTC
on the routed block. Each line is the repair's own figure at ss and ff,
on the extraction of the route that the round starts from and then on
the estimate over it.

============================ ========= ======== ========= ============ ======= =====
Step                         WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
============================ ========= ======== ========= ============ ======= =====
Round 1, routed              -1.751    -30.9    75        0.523/0.109  1828    22
Round 1, repair_design       -0.593    -9.2     51        0.523/0.109  3       0
Round 1, setup repair        -0.370    -1.4     8         0.523/0.109  3       0
Round 1, hold repair         -0.370    -1.4     8         0.566/0.150  3       0
============================ ========= ======== ========= ============ ======= =====

Round 1 of 3ee7a5d began at -5.971 ns and ended at -2.126 ns on its
estimate (``runs/closure7.rst``, section 2). Round 1 here changed 3,326
nets (3,891 in 3ee7a5d), and the global route of its changed nets ended
with no overflow. Its detailed route of the changed nets took 35 minutes
and ended with no violation at the first attempt. Its antenna session
found 36 nets over the rule on the whole route and inserted 233 diodes
in its first round, whose detailed route was running at this record's
commit.

6 What was not done
===================

At this record's commit the repair had not ended, so the repaired block
has no sign-off, no project check and no hand-off view yet, and the
figures of ``signoff/pending`` and the README's table stay those of the
repaired block of 3ee7a5d. The run goes on in its checkout, and its
saved stages are where the next step starts. The late clock registers
were read on the unrepaired block only, as a count by leaf; why the
register spread grows from 0.187 ns at the tree step to 0.405 ns on
the routed block was not read.
The paths outside the RC bounds were not read.
