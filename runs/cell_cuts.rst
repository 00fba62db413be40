.. ===========================================================================
.. cell_cuts.rst
.. Run record: cell contact cuts missing from the cell LEF
.. ===========================================================================

==========================================
Cell contact cuts missing from the cell LEF
==========================================

1 Marker
========

The release run (``runs/release.rst``) had one DRC marker, ct.2 (mcon
spacing, 0.19 um), on the repaired block. It was read on that run's
databases and GDS. The cut at (2186.375 to 2186.545, 455.345 to
455.515) um is an L1M1 via of net ``net25221``, which drives SET_B of ten
``u_config`` shadow and active TOL registers and RESET_B of
``active_gain[57]``. In the routed DEF the wire there reads
``NEW li1 ( 2186460 455430 ) L1M1_PR_MR``, with a met1 stub to a met2 via
at (2186.61, 455.43). The instance is
``u_config/tolerance_shadow[176]`` (sdfstp_1, orientation MX, origin
2179.48, 454.24).

2 Cause
=======

The flow reads the platform's merged cell LEF, which holds most of the
cells' mcon cuts as pin shapes or obstructions but not all of them. SET_B
of sdfstp_1 has three ports: an li1 shape at 6.64 to 7.065 um without a
cut, an li1 shape with its cut at 8.94 to 9.11 um, and the met1 strap
over both. The cell GDS has a second cut at 6.64 to 6.81 um, which joins
the first li1 port to the strap. Pin access chose an li1 point on that
port, and the router's via landed 0.085 um from the hidden cut. The
router had no cut there to keep spacing from, so its own check found
nothing. The met1 stub of the via lies inside the met1 pin, so the via
added no connection.

3 Fix
=====

Before detailed routing, and before the detailed route of the post-route
repair, the mcon cuts of every kit cell in the block are read from the
cell GDS (``flow/lib/route_cell_cuts.py``, run by KLayout at run time into
the build folder), and each cut that the master does not already have is
added to it as an obstruction (``flow/lib/route_cell_cuts.tcl``, message
FLW-0936). On the release block this adds 8 cuts to 7 masters, which 2,280
instances use: the SET_B cut of sdfstp_1, 2 and 4, a RESET_B cut of
sdfrtp_1, 2 and 4, and two internal cuts of xor2_2. The GDS holds 5,537
cuts over the 248 cells in use.

The table gives pin access on the release block before and after the
obstructions (2 threads each).

=============================== =========== ===========
Figure                          Before      After
=============================== =========== ===========
Pins without access             0           0
Valid via access points         11,453      11,435
Generated access points         16,064      16,154
Pin access time                 979 s       995 s
=============================== =========== ===========

Of the 13,305 signal pins on the 7 masters, 700 changed their preferred
access point, all of them SET_B of sdfstp_1, 2 and 4, whose li1 point
moved onto the cell's own cut at 6.725 um.

4 Check on the release block
============================

Two copies of the repaired database were made with the fix, and their
GDS was written with the flow's ``def2stream.py`` and checked with the
kit's KLayout deck (feol, beol and offgrid) over the whole layout. These
are the project's own runs, not sign-off.

============================================ ========= =====================
Copy                                         Markers   Nets changed
============================================ ========= =====================
Release GDS                                  1 (ct.2)  \-
``net25221`` rerouted by the detailed router 0         122 (84 of them clock)
Only the new wire of ``net25221`` spliced in 0         1
============================================ ========= =====================

In the first copy the detailed router took four passes (173, 169, 169 and
0 violations, 886 s on 2 threads) and rewrote 121 other nets whose
violations it saw on the finished database. The second copy holds the
release database with only that net's wire replaced. At the SET_B pin the
met2 wire now lands on a met2 via over the met1 pin, without an L1M1 via.

5 Not checked
=============

No whole detailed route has run with the obstructions, so their effect on
routing time and violations is not measured. Timing, extraction, LVS and
the antenna check were not run on the two copies, and sign-off's own
GDS was not reproduced (its file is larger, 362 MB against 197 MB).
