.. ===========================================================================
.. rc_calibration.rst
.. Run record: signal wire estimate against extraction
.. ===========================================================================

==================================
Signal wire estimate calibration
==================================

1 Starting point
================

``make rc-correlation`` on the second pass's routed database (RTL e0afd72,
base variant, before the post-route repair) failed with 208 of 500 paths
outside the bounds. The placement estimate then took its signal wire RC
from the layer table of the flow's technology set-up, with met2 for
vertical wire (1.665 ohm and 0.151 fF per micron at the max rules) and met3
for horizontal wire (0.232 ohm and 0.184 fF per micron).

The check was read through first. Both sides take the wire capacitance of
the same nets, those driven along each path, and leave pin capacitance out
(the SPEF is written with ``PIN_CAP NONE``, and the placement estimate holds
wire capacitance only). Coupling capacitance is grounded at full value, as
sign-off's timing reads it. The estimate retimes the same pins from the
same launching clock pin, so no fault of the check was found and it is
unchanged.

2 Measurements
==============

The routed wires of the database, its SPEF at the max rules (extracted by
the check), and the placement estimate of every net were compared in one
session on the database. Steiner length is the estimate's own, read with a
unit capacitance per micron. The table gives the figures for the 105,667
routed signal nets.

================================================ ===========================
Quantity                                         Value
================================================ ===========================
Routed length, Steiner length                    4,490 mm, 4,159 mm (1.08)
Routed length on met1, met2, met3, met4          28.4%, 37.0%, 24.0%, 10.5%
Vias per micron of routed wire                   0.18
Extracted wire capacitance                       813.6 pF, 41% of it coupling
Extracted capacitance per routed micron          0.181 fF
Layer table at the routed mix                    0.165 fF
Extracted resistance per Steiner micron          8.9 ohm under 10 um, 1.5 ohm
                                                 over 300 um
================================================ ===========================

Routed wire carries more capacitance than the layer table, which counts a
wire over the layer below with neighbours half of the time, because signal
tracks are fuller than that and wire runs under the next layer as well.
Routing also uses met1 for 28% of its length, which the estimate left out.

Over the 500 paths, extracted summed wire capacitance was 1.078 times the
old estimate on the median path. The spread around it is the larger
fault. It has two sources:

- Detours. ``u_blob_store/read_data[68]`` is driven at (3208, 48), below
  the SRAM macro ``u_blob_rec_2`` (x 3042 to 3522, y 52 to 449), and loaded
  at (3196, 527) above it. Its Steiner tree of 494 um crosses the macro,
  while the route goes round its west side in 857 um (304 um of met1,
  521 um of met2), so 164 fF are extracted. This one net is on 56 of the
  500 paths. ``u_de2000/u_tw/_0180_`` has five pins within 97 um of one
  row and was routed in 763 um through the T-weight table's congestion,
  147 fF. Its ``nand3_1`` driver takes 2.96 ns extracted against 0.52 ns
  in the old estimate, which makes the worst path (-57% capacitance, -44%
  delay, calibrated).
- Isolated wires. Input port nets near the west edge and a few long
  single-layer nets have almost no neighbours. ``px_in_data[21]`` runs
  294 um on met3 with 1% of its capacitance from coupling, 35 fF extracted,
  and ``net4229`` runs 727 um on met2 with 13%, 87 fF extracted. The
  calibrated estimate reads such nets 38 to 52% high, and the worst port
  path 40% high.

3 Calibration
=============

The signal estimate now takes the routed layer mix of the table above,
weighted over the per-layer values of each corner's rules, and scales its
capacitance by 1.09. That factor puts the median of the 500 paths on
extraction. On that path routed wire carries 6% more capacitance per
micron than the mix and runs 3% longer than its Steiner tree. Resistance
takes the mix unscaled. In a session on the same database and SPEF it
gave 66 ps of wire delay per path on average against 67 ps extracted.
At 2.5 ohm per micron, the extracted figure with vias, and 0.181 fF, the
estimate read 101 ps and delay misses rose from 94 to 103, because vias sit mostly at
the pins of short nets, where they add little delay. The clock estimate
is unchanged.

The table gives the values that ``flow/lib/setup_kit.py`` now writes, in
ohm and fF per micron of Steiner length.

======= ============= ===========
Corner  Resistance    Capacitance
======= ============= ===========
slow    1.170         0.180
fast    0.657         0.148
typical 0.869         0.166
======= ============= ===========

4 Results
=========

The check was run with ``make rc-correlation`` on the same routed
database. The fault row is the check run on a copy of the calibrated set-up
with the sign-off fault ``tests/faults/rc_estimate.sh`` applied (signal
wire on li1), reading the calibrated run's SPEF. The table gives the
results at ss.

====================== ========= ================ ================
Estimate               Outside   Capacitance      Delay
                                 over 10% (worst) over 3% (worst)
====================== ========= ================ ================
met2 and met3, before  208       205 (60.2%)      98 (44.6%)
Calibrated             137       133 (57.3%)      94 (43.8%)
li1 fault              500       500 (73.6%)      344 (231.3%)
====================== ========= ================ ================

The check still fails. Extracted wire capacitance per Steiner micron
spans 0.129 to 0.422 fF over the 500 paths. One value per micron can hold
every path within 10% only where that span is at most 1.1 / 0.9 = 1.22, and
the best single value (0.181 fF) still leaves 129 paths out on capacitance.
Delay follows, since 472 of the path delays are 10 to 12 ns and 3% of
them is 0.30 to 0.36 ns. On the 56 paths through ``read_data[68]`` the extra
75 fF alone add 0.47 ns by the first load pin and 0.64 ns by the end. No
wire RC of a placement estimate meets these bounds on this database. The
detours around ``u_blob_rec_2`` and in the T-weight table are left to
placement and routing, and the correlation is measured again on the next
routed run.
