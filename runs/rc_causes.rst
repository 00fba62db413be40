.. ===========================================================================
.. rc_causes.rst
.. Run record: causes of the RC-correlation misses of the release run
.. ===========================================================================

============================================
Causes of the RC-correlation misses, release
============================================

1 Method
========

The release run's RC correlation (``runs/release.rst``, section 5) put 91
of the 500 worst paths at ss outside the bounds. Those paths were read on
the run's repaired database and the check's own SPEF, in separate
openroad sessions at one thread. The sessions reproduce the check exactly:
the same 500 paths, and every extracted and estimated capacitance and
delay. The 46 paths that start at ``u_labeler/flush_setup`` were left
out, because commit 45e247e takes that register's 256 loads off the head
of the flush search. The other 45 were split by net. Track use below is
routed wire on met1 to met4 in 10 um bins against the block mean.

2 Groups
========

The table gives each group, what its nets show, and the cause.

============================== ===== ================================== ============
Group (start point)            Paths Nets                               Cause
============================== ===== ================================== ============
``px_in_data``                 11    routed = Steiner, 0.111 to 0.160   estimate
                                     fF per um, track use 0.16 to 0.6
Chroma root ``table_d``        9     short, 0.144 to 0.160 fF per um,   estimate
                                     track use 0.5 to 0.95
``lookup_first_label``         8     0.186 to 0.206 fF per um, 43 to    estimate
                                     55% coupling, track use 1.7 to 2.5
``stage23_w_low``              5     long met4 runs, 0.122 to 0.149 fF  estimate
                                     per um
Product root ``table_d``       3     521 um routed for 305 um Steiner   detour
``u_q/value``                  3     1.67 times Steiner                 detour
``stage20_rr_high``            2     one 1.73 times, one on met4        both
``rc_index`` to ``u_sc``       1     557 um routed for 45 um Steiner    detour
Others                         3     1.53 times, or sparse and dense    both
============================== ===== ================================== ============

The estimate takes one capacitance per micron (0.180 fF), but over the path
nets extraction rises from 0.150 fF per Steiner micron where track use is
below half the mean to 0.213 fF where it is above 2.4 times the mean, as
the coupling share rises from 23% to 48%. That spread of about 18% either
way is the fault of the estimate groups.

The detoured nets all lie in one column of the delta E unit (x 1,590 to
1,812 um, y 690 to 1,043 um), with no macro within 50 um. Vertical nets
with pins at x 1,650 to 1,680 um leave east on met3 for about 140 um, run
north on met2 near x 1,800 um, and come back. Track use around their pins
is 2.1 to 2.5 times the mean. The repair's global route had 74 of its 348
overflows in this box at its tenth iteration and none from the twentieth
on, so its congestion passes moved these nets out. The worst row of the
check, ``u_sc/_0533_`` (12.4 times its Steiner length), is the net of
sign-off's worst slew and capacitance pin (``u_sc/_2851_/Y``).

3 Estimates tried
=================

Each estimate was applied to the same 500 paths and the paths retimed.
The last column counts the 454 paths without ``flush_setup``.

========================================================== ============ ===========
Estimate                                                   Outside      Without
                                                           of 500       flush
========================================================== ============ ===========
Release (0.180 fF, 1.17 ohm per um)                        91           45
One value, 0.176 fF                                        95           45
Per direction, 0.162 fF horizontal, 0.194 fF vertical      87           37
Global-route estimate with the flow's settings             497          448
Capacitance scaled by track use (upper bound)              21           20
========================================================== ============ ===========

The global-route estimate sees the detours but reads 13% high on the
median net. The last row takes track use from the routed wires, which no
estimate has before routing, so it is a bound and not a result. A usable
form would take a density known at placement (pin density or global-route
demand) and needs its own fit and run. If the nets routed over 1.2 times
their Steiner length had taken their Steiner length, capacitance misses
would fall from 46 to 35, and to 4 with the density bound as well.

4 Outcome
=========

The detours are a placement cause, and the spreading of the delta E table
units (``runs/spread_trial.rst``) acts on it. The estimate fault needs a
density term in the placement estimate, which has not been built. No
project file was changed by this analysis.

5 Not checked
=============

The paths that take the place of the 46 ``flush_setup`` paths in a new
worst 500 were not measured, and only the slow corner was read. The
per-net global-route guides were not read. Track use ignores the power
grid's tracks.
