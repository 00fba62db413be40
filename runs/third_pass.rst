.. ===========================================================================
.. third_pass.rst
.. Run record: third pass, placement to the routed block
.. ===========================================================================

================
Third full pass
================

1 Run
=====

The third pass takes the flow settings merged after the second pass: the
calibrated per-corner signal wire estimate (``runs/rc_calibration.rst``),
the reset synchronizer move after global placement, ``clkbuf_8`` leaves
with an unbalance ratio of 0.52 and buffers ahead of early clock gates
(``runs/clock_trial.rst``). It runs in the flow variant ``pass3``, which
starts from copies of the second pass's synthesis, floorplan and I/O
placement (RTL of commit e0afd72), because none of these settings acts
before global placement. The stages ran on commit faeb7b8 with 4 threads,
beside the post-route repair of the second pass. The inverter trunk of
``runs/clock_trial2.rst`` was merged after the tree step had run, so this
pass's tree does not have it.

2 Stages
========

The table gives each stage's time and result. Timing is ``clk_px`` at ss
1.60 V 100 C on the flow's estimates.

==================== ========== =====================================================
Stage                Time       Result
==================== ========== =====================================================
Global placement     67 min     9 reset synchronizer cells moved into their clock's
                                box; eight chains of 2,325 to 2,324 and 129 flops
Placement repair     13 min     301 buffers in 355 nets, 331 cells resized; 50%
Detailed placement   6 min      50% utilization
Clock tree           14 min     WNS -0.415 ns and 11 endpoints after repair (second
                                pass -0.084 ns), hold met at the 0.15 ns margin;
                                51% utilization
Global route         32 min     40 overflows (second pass 50); 850 antenna nets
==================== ========== =====================================================

Global placement took 67 minutes on 4 threads, against 87 on 8 for the
second pass. The overflows stay on the north core edge over the SRAM row:

.. code-block:: text

   met1            464709        171985           37.01%             0 /  1 /  3
   met2            645530        251813           39.01%             0 /  1 / 17
   met3            696963        182661           26.21%             1 /  1 / 16
   met4            459261         82159           17.89%             0 /  1 /  4

3 Clock tree
============

The project's clock report on the tree step's database (placement
estimate) gives:

.. code-block:: text

   slow   clk_px   register   16271     4.293     4.676     5.035     0.742     0.382     0.300  FAIL
   slow   clk_px   macro         16     4.695     4.856     5.032     0.337     0.357     0.500  FAIL
   slow   clk_rec  register     129     2.149     2.163     2.196     0.047     0.033     0.300  PASS
   fast   clk_px   register   16271     1.526     1.720     1.853     0.327     0.194     0.300  FAIL

The reset move holds ``clk_rec`` to 0.047 ns (0.654 ns on the second
pass's tree). The ``clk_px`` register skew of 0.742 ns is worse than the
0.500 ns that the same settings read on the second pass's placement: the
ungated registers spread from 4.419 to 5.035 ns, against 4.416 to 4.816.
The calibrated estimate placed the design differently, and the settings
were tuned on the older placement. The tree step is to be run again with
the inverter trunk, before global routing is repeated.

4 Tree with the inverter trunk, routing
=======================================

The tree step then ran again on the same placement with the inverter
trunk and the gate tree trims of ``runs/clock_trial2.rst`` (commit
232e693, 8 threads, 19 minutes), and the later stages followed from it:

==================== ========== =====================================================
Stage                Time       Result
==================== ========== =====================================================
Clock tree           19 min     9 trunk buffers made ``clkinv_16`` in 4 levels, 7
                                gate tree delay buffers removed, 11 last-level nets
                                split; ungated ``clk_px`` registers 3.567 to 4.125 ns
                                at the tree step; WNS -0.415 ns after repair, 819
                                hold buffers
Global route         28 min     53 overflows (40 with the first tree); 871 antenna
                                nets
Detailed route       90 min     no violation after the last pass (6 threads,
                                beside the repair of the second pass); 757 antenna
                                nets
Final report         10 min     WNS -0.55 ns, TNS -4.58 ns on the flow's own
                                extraction; 51% utilization
==================== ========== =====================================================

Extracted at ss in the post-route repair's first step, the routed block
reads -0.748 ns, -8.7 ns over 37 endpoints, hold 0.346 ns at ss and
0.082 ns at ff, 1,243 slew and 47 capacitance pins; the second pass read
-0.933 ns over 116 endpoints at the same step.

The project's clock report on the routed database (``make clock-report
VARIANT=pass3``):

.. code-block:: text

   slow   clk_px   register   16271     3.592     3.957     4.687     1.096     0.730     0.300  FAIL
   slow   clk_px   macro         16     3.827     4.026     4.209     0.382     0.252     0.500  FAIL
   slow   clk_rec  register     129     1.895     1.910     1.948     0.053     0.038     0.300  PASS
   fast   clk_px   register   16271     1.385     1.505     1.690     0.305     0.185     0.300  FAIL
   fast   clk_px   macro         16     1.472     1.542     1.614     0.141     0.108     0.500  PASS
   fast   clk_rec  register     129     0.721     0.728     0.744     0.023     0.016     0.300  PASS

The trunk brought the latest register from 5.120 ns (second pass after
repair) to 4.687 ns, and ``clk_rec`` stays at 0.053 ns, but the
``clk_px`` register skew grew to 1.096 ns: the earliest register is at
3.592 ns, 0.53 ns before the tree step's earliest ungated register, so
gated or repaired branches now come early. This was read from the summary
only; the early registers have not yet been traced.

5 Not done
==========

The post-route repair of this pass (variant ``pass3_eco``) was started
and stopped after its repair_design step, to leave the cores to the
sign-off of the second pass; its detailed routes would have met the
overlap problem of ``runs/second_pass.rst``, section 11. Sign-off of this
pass has not run.
