.. ===========================================================================
.. ci_runtime.rst
.. Run record: CI run time at full size
.. ===========================================================================

==============================
CI run time at full size
==============================

1 Runs
======

The first whole ``make ci`` on the complete RTL (RTL of commit d5d1dc3,
DE_FRAC_BITS 10, about 109,000 cells) passed all four steps and took 56.5
minutes, against an aim of 20. Global placement alone took 48 minutes, and
nearly all of it went to the buffering repair that timing-driven placement
runs inside its first timing iteration. Its progress table stood at its
first line for more than 40 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    103915
    Elapsed time: 48:09.81[h:]min:sec. CPU time: user 3802.24 sys 562.81

A stack sample showed the repair building Steiner trees for the nets with
the largest fanout, which are ``scan_en`` (16,913 scan enable pins after the
scan swap), ``clk_px`` and ``px_reset_n`` (2,123). Buffering the two signal
nets by gain before placement (``repair_design -pre_placement``, 55 s) did
not shorten the repair. The same placement without timing weights took
2.8 minutes.

2 Fix
=====

CI now places in a flow variant of its own (``ci``) with
``GPL_TIMING_DRIVEN=0``, and runs the function step beside the flow. The
stage gate, the early sign-off run and the floorplan check judge constraints,
macros, supplies, keep-outs, pins and chains, none of which depends on
timing weights. ``make place`` and every later stage keep timing-driven
placement.

================================== ========== ==========
Part                               Before     After
================================== ========== ==========
Synthesis                          2.1 min    3.6 min
Floorplan to I/O placement         1.8 min    2.0 min
Global placement and scan stitch   48.2 min   4.5 min
Stage gate, early run, check       4.3 min    4.1 min
Whole run                          56.5 min   14.2 min
Verdict                            4 passed   4 passed
================================== ========== ==========

Both runs shared the machine with other flow runs, so the minutes are not
exact. The function step (lock, design, bench, coverage and mutants) took
about five minutes beside the flow in the second run. A later run of
``.ci/run`` in a fresh clone, with no ``HOME``, ``CI=true`` and no standard
input, passed all four steps in 13.3 minutes, package check included.

3 Open
======

Timing-driven global placement at this size remains slow in the flow itself,
where ``make place`` still spends about 48 minutes in it.
