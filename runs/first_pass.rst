.. ===========================================================================
.. first_pass.rst
.. Run record: first make signoff from a clean checkout, unfinished
.. ===========================================================================

=====================================
First full pass, unfinished
=====================================

``make signoff`` ran from a clean checkout of commit 405b9a3, and was
restarted at global routing at commits d81e8cf and a989a9a (feebc14 before
detailed routing). No input of a finished stage changed between them.

============================ ========== ========== ========== ============
Stage                        WNS (ns)   TNS (ns)   Endpoints  Time
============================ ========== ========== ========== ============
Detailed placement           -1.497     -42.47     64         70 min
Clock tree and repair        -0.529     -7.7       22         9 min
Global route, with repair    -1.138     -27.8      44         56 min
============================ ========== ========== ========== ============

Figures are ``clk_px`` at ss on the flow's own estimates. Global routing
with repair stopped twice in the flow's incremental routes (GRT-0116 after
repair_design, GRT-0232 in antenna repair with 1,656 diodes placed). It
then ran without repairs and diodes and left no overflow. Detailed
routing ended with 0 violations, without antenna repair. Finishing, GDS, ``signoff run`` and the project's own checks
did not run, so no routed figure exists yet.
