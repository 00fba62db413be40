.. ===========================================================================
.. closure2.rst
.. Run record: whole run of the stage 38 RTL
.. ===========================================================================

==============================
Whole run of the stage 38 RTL
==============================

1 Run
=====

This run is one ``make signoff`` in one invocation, from a clean checkout
of commit 45e247e into an empty build folder, on 2026-12-24 from 16:29
UTC. Its flow is that of the release run (``runs/release.rst``), and its
RTL adds the change of 45e247e: the labeler's two flush sets are searched
side by side ahead of the first-cycle select, and the tolerance unit's
severity product moves to a stage 38 on the run builder's side. It ran
beside the trials of ``runs/clock_balance.rst``, ``runs/spread_trial.rst``,
``runs/cell_cuts.rst`` and ``runs/rc_causes.rst``, so its stage times are
longer than the release run's, and none of the flow changes those trials
led to is in it.

2 Stages
========

Times are the flow's own elapsed times. Slack is the flow's own report at
ss after each stage.

==================== ========== ============ ================================
Stage                Time       WNS (ns)     Result
==================== ========== ============ ================================
Synthesis            1.4 min    \-           101,097 cells (16,475 flip-flops)
Global placement     55 min     -0.77
Placement repair     11 min
Detailed placement   6 min      -0.65        TNS -10.44 ns (release -1.02)
Clock tree           10 min     -1.25        before the hook's repair
                                             (release -1.87)
Global route         16 min     -3.50        no overflow; release -1.97
Detailed route       42 min     -1.79        no violation; release -0.79
Final report         7 min
==================== ========== ============ ================================

The post-route repair (variant ``eco``) gave these figures of its own at
ss, on the placement estimate with the base route's extraction read over
it.

========================= ========= ======== ========= ============ ======= =====
Step                      WNS (ns)  TNS (ns) Endpoints Hold ss/ff   Slew    Cap
========================= ========= ======== ========= ============ ======= =====
Base route, extracted     -2.389    -27.0    65        0.326/0.054  1,890   67
After repair_design       -0.916    -8.0     39        0.326/0.054  10      1
After setup repair        -0.071    -0.1     4         0.326/0.054  10      1
After hold repair         -0.071    -0.1     4         0.557/0.150  10      1
Rerouted, extracted       -3.215    -58.5    68        0.541/0.109  459     12
========================= ========= ======== ========= ============ ======= =====

The repair changed 4,489 nets and routed all 110,548 signal nets again,
with no violation left after one antenna round. Its estimate came to
within 0.071 ns of closure, and the whole reroute lost all of it and more.

3 Cause of the loss
===================

The worst path after the reroute is the labeler's allocation search,
``u_labeler/free_map[128]`` to ``candidate[1]`` (-2.58 ns in the final
report). Two placement buffers on it drive long nets::

     4    0.23    4.13    3.15    9.82 ^ u_labeler/place23263/X (sky130_fd_sc_hd__buf_1)
     9    0.39    2.92    2.41   14.41 ^ u_labeler/place20178/X (sky130_fd_sc_hd__buf_2)

The same ``buf_1`` drove 0.23 pF at the base run's global route as well
(slew 2.54 ns there, with 2 loads), so the global router lays it long in
both global routes. The repair, which judged the base route's detailed
wires, left a ``buf_1`` there. How the net looked in the base detailed
route, and why the repair did not size it up, was not read. The nets of
this search run across the labeler, whose flush search this RTL
doubles.

4 Sign-off
==========

SIGNOFF_VERDICT

5 Not run or not checked
========================

NOT_CHECKED
