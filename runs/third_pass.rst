.. ===========================================================================
.. third_pass.rst
.. Run record: third pass, placement to global route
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

4 Not done
==========

Detailed routing, the post-route repair and sign-off of this pass have
not run. The tree step and global route above are kept as a reference
and are to be replaced.
