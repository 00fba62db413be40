.. ===========================================================================
.. front.rst
.. Pixel front end: ingress, tables, tolerance and score
.. ===========================================================================

===============================
Pixel front end
===============================

1 Design
========

The front end takes one stream word per ``clk_px`` cycle, decides its
outcome, converts the scan and reference colours of a pixel to CIELAB
through two colour tables, and judges the delta E that comes back from the
CIEDE2000 pipeline against the tolerance of the pixel's region. It is made
of the units listed below, which own the stages given in the DSU interface
specification, section 8.

===================== ======== ================================================
Unit                  Stages   Function
===================== ======== ================================================
``dsu_ingress``       1        Input register, word outcome, sheet state,
                               configuration write decode
``dsu_config``        \-       Shadow copies of ``TOL[0..15]``, ``MIN_AREA``
                               and ``MIN_PEAK``
``dsu_tetra``         1 to 6   Table addresses, table writes, node capture,
                               tetrahedral interpolation (two instances)
``dsu_tolerance``     2 to 38  Sideband delay line, active ``TOL`` copy,
                               tolerance test, severity and score word
``dsu_score_out``     38       Score stream output register
``dsu_sram_512x32``   2, 3     Colour table macro wrapper (four instances)
``dsu_sram_256x32``   \-       Record macro wrapper
===================== ======== ================================================

Every register captures on the rising edge of ``clk_px``. Valid bits, sheet
state, counters and configuration registers are reset by the synchronized
``clk_px`` reset, which is asserted asynchronously. Datapath registers have
no reset.

2 Ingress
=========

2.1 Word outcome
----------------

The ingress decides the outcome of every word with ``px_in_valid`` in the
cycle in which it is presented and holds it in the stage 1 register in the
next. Exactly one outcome is asserted for each such word, as listed below.

===================== =================================================
Outcome               Condition
===================== =================================================
``pixel_valid``       Kind 0, inside a sheet, fewer than 4,096 rows done
``sheet_start``       Kind 1, outside a sheet
``sheet_end``         Kind 2, inside a sheet
Configuration write   Kind 3, outside a sheet, address in the map
``word_dropped``      Any other word
===================== =================================================

A configuration write asserts one of ``scan_table_write``,
``reference_table_write``, ``tolerance_write``, ``min_area_write`` and
``min_peak_write``, with the node number or register index and the 32 data
bits beside it.

2.2 Sheet state
---------------

The sheet state is one flag and a 25-bit count of the pixels taken in the
sheet, whose fields are x (bits 11:0), y (bits 23:12) and ``sheet_full``
(bit 24). A start of sheet clears the count. Each pixel taken increments
it, so ``sheet_full`` is set by pixel 16,777,216, the last pixel of row
4,095, and every later pixel of the sheet is dropped. An end of sheet
clears the flag.

2.3 Values formed ahead of stage 1
----------------------------------

The stage 1 cycle drives the table macro pins, so the ingress forms what it
can from the port before its register. For each colour it holds the five
fraction bits of every component, the base node n0 = 81 r + 9 g + b of the
grid indices (as the word n0 div 4 and the bank n0 mod 4) and the three
fraction comparisons r >= g, r >= b and g >= b.

3 Configuration registers
=========================

The shadow registers are listed below. A configuration write presented in
cycle n is in the stage 1 register in cycle n + 1 and changes the shadow
register at the end of that cycle, so the new value is seen from cycle
n + 2. A reset asserted in cycle n + 1 therefore discards the write. Each
``TOL`` entry, ``MIN_AREA`` and ``MIN_PEAK`` has its own clock gate, enabled
by its write.

============ ======= ===================== ========
Register     Bits    Data bits             Reset
============ ======= ===================== ========
``TOL[i]``   20      11:0 and 23:16        0x100FFF
``MIN_AREA`` 20      19:0                  1
``MIN_PEAK`` 8       7:0                   0
============ ======= ===================== ========

``MIN_AREA`` and ``MIN_PEAK`` leave the unit as ``min_area`` and
``min_peak``, and the run builder copies them for the labeler when a start
of sheet reaches stage 38. A write presented up to 36 cycles after a start
of sheet word therefore still applies to that sheet, which is possible only
when the sheet has at most 36 words, start and end included.

4 Colour conversion
===================

4.1 Table addresses (stage 1)
-----------------------------

Because a step along any axis adds 1 to the node number mod 4 (81, 9 and 1
are all 1 mod 4), node ci of the tetrahedron lies in bank (n0 + i) mod 4.
The word address of bank k is

    w(k) = n0 div 4 + [k < n0 mod 4] + (o(i) - i) / 4,   i = (k - n0) mod 4

where o(i) is the offset of ci from c0. The last term is 0 for c0, 22 for
c3, 20, 2 or 0 for c1 (f1 on R, G or B) and 22, 20 or 2 for c2 (f3 on B, G
or R). It takes bits 4, 2 and 1 only, so each address is one 8-bit add of a
sparse operand to n0 div 4. The four addresses drive the macro pins
directly, and the macros' own input registers are stage 2.

Ties between fractions are broken in the order R, G, B, so the axis of f1
is R when r >= g and r >= b. Section 5.1 of the DSU interface specification
makes V independent of this choice.

The macro pins are driven as listed below. A table write uses port 0 of the
macro that holds the node's bank in the stage 1 cycle of the write. The
data bits 31:0 of the write are stored, and bits 31:30 are never read.

=========== ====== ============== ==============================================
Macro       Port   Bank           Address
=========== ====== ============== ==============================================
``_0``      0      0              {0, w(0)}, or {n[0], n[9:2]} for a write
``_0``      1      1              {1, w(1)}
``_1``      0      2              {0, w(2)}, or {n[0], n[9:2]} for a write
``_1``      1      3              {1, w(3)}
=========== ====== ============== ==============================================

4.2 Capture and interpolation (stages 2 to 6)
---------------------------------------------

The stages of ``dsu_tetra`` are given below.

====== ======================================================================
Stage  Register contents
====== ======================================================================
2      Sorted fractions f1, f2, f3 and n0 mod 4 (the macro input registers
       hold the addresses)
3      Bits 29:0 of each of the four read ports, captured with no logic
       between pin and register
4      c0, and c1 - c0, c2 - c1, c3 - c2 as 11-bit signed values, for each
       of L*, a*, b*
5      Two carry-save vectors of 15 bits for each component
6      L*, a*, b* as 15-bit values in units of 1/128
====== ======================================================================

Between stages 3 and 4 the four captured nodes are rotated by n0 mod 4 into
c0 to c3 and differenced. Between stages 4 and 5 the 16 rows of
32 c0 + (c1 - c0) f1 + (c2 - c1) f2 + (c3 - c2) f3 are reduced to two by
3:2 compressors. Each product row holds its sign bit inverted and nothing
above it, which is corrected by adding 3 x 2^10 to the row of 32 c0. All
sums are taken mod 2^15, which holds every result exactly (L* from 0 to
32,736, a* and b* from -16,384 to 16,352). Stage 6 adds the two vectors.

5 Tolerance test
================

5.1 Sideband
------------

The stage 1 outcome travels in a 5-bit code through stages 2 to 35. Bit 4
marks a pixel, whose region tag fills bits 3:0. Otherwise bits 1:0 hold 0
(none), 1 (start of sheet), 2 (end of sheet) or 3 (dropped word). Every bit
of the delay line is reset, so words in flight at a reset produce neither a
score nor an event.

5.2 Active TOL copy
-------------------

The tolerance and gain of a pixel are read from the active copy in the
cycle in which the pixel is at stage 35, and held at stage 36 beside
delta E. The active copy is loaded from the shadow, through one clock gate,
at the end of the cycle in which a start of sheet is at stage 35. It
therefore holds every ``TOL`` write presented up to 33 cycles after the
start of sheet word, and no later one. Because writes are dropped inside a
sheet, such a write can only follow a sheet of at most 33 words, start and
end included.

5.3 Stages 37 and 38
--------------------

With d = delta E truncated to 12 bits (4 fraction bits) and t and g the
pixel's tolerance and gain, stage 37 holds the score word and the terms of
the severity, listed below.

==================== =======================================================
Register             Value
==================== =======================================================
``score_valid``      Pixel at stage 36
``stage37_defect``   Pixel with d > t
``stage37_de``       Delta E x 128 truncated
``stage37_marker``   Marker at stage 36
``stage37_over``     d > t
``stage37_excess``   d - t, 12 bits
``stage37_gain``     g
==================== =======================================================

The score word is {``stage37_defect``, ``stage37_de``}. The product and
its saturation take stage 38 on their own, so the run builder receives its
events one stage after the score word, from the registers below.

================ ===========================================================
Register         Value
================ ===========================================================
``pixel_valid``  Pixel at stage 37
``sheet_start``  Start of sheet at stage 37
``sheet_end``    End of sheet at stage 37
``word_dropped`` Dropped word at stage 37
``defect``       ``stage37_defect``
``severity``     min(255, ((d - t) x g) >> 4) when d > t, else 0
================ ===========================================================

6 Score output
==============

``dsu_score_out`` registers ``score_valid`` and ``score`` of stage 37 at
stage 38. ``score_out_data`` is zero in every cycle in which
``score_out_valid`` is low, reset included, so the port never shows table
data of a cycle without a pixel.

7 SRAM wrappers
===============

Each wrapper holds its kit macro as ``u_macro`` and connects it as listed
below, with both ports on ``clk``.

=================== ========================== =================================
Macro pin           Connection                 Note
=================== ========================== =================================
``clk0``, ``clk1``  ``clk``
``csb0``            ``~port0_enable``
``web0``            ``~port0_write``
``wmask0``          all ones
``addr0``, ``din0`` ``port0_address``,
                    ``port0_write_data``
``dout0``           ``port0_read_data``        Valid from the falling edge to
                                               just after the next rising edge
``csb1``            ``~port1_enable``
``addr1``           ``port1_address``
``dout1``           ``port1_read_data``        As ``dout0``
=================== ========================== =================================

8 Ports
=======

The ports of the front-end units are given below. Inputs named
``ingress_*`` and the ingress outputs belong to stage 1.

=================================== ===== ======= ================================
Port                                Dir   Bits    Unit
=================================== ===== ======= ================================
``clk``, ``rst_n``                  in    1       ingress, config, tolerance,
                                                  score_out (tetra: ``clk``)
``scan_en``                         in    1       config, tolerance
``px_in_valid``, ``px_in_data``     in    1, 56   ingress
``pixel_valid``, ``sheet_start``,   out   1       ingress, tolerance
``sheet_end``, ``word_dropped``
``region``                          out   4       ingress
``scan_fraction``,                  out   15      ingress
``reference_fraction``
``scan_order``, ``reference_order`` out   3       ingress
``scan_base_word``,                 out   8       ingress
``reference_base_word``
``scan_base_bank``,                 out   2       ingress
``reference_base_bank``
``scan_table_write``,               out   1       ingress
``reference_table_write``,
``tolerance_write``,
``min_area_write``,
``min_peak_write``
``table_node``                      out   10      ingress
``tolerance_index``                 out   4       ingress
``config_data``                     out   32      ingress
``tolerance_write``,                in    1       config
``min_area_write``,
``min_peak_write``
``tolerance_index``                 in    4       config
``config_data``                     in    32      config
``tolerance_shadow``                out   192     config (entry i in 12i + 11:12i)
``gain_shadow``                     out   128     config (entry i in 8i + 7:8i)
``min_area``                        out   20      config
``min_peak``                        out   8       config
``read``                            in    1       tetra
``fraction``                        in    15      tetra
``order``                           in    3       tetra
``base_word``, ``base_bank``        in    8, 2    tetra
``table_write``, ``table_node``,    in    1, 10,  tetra
``table_data``                            32
``tableM_port0_enable``,            out   1       tetra (M = 0, 1)
``tableM_port0_write``,
``tableM_port1_enable``
``tableM_port0_address``,           out   9       tetra
``tableM_port1_address``
``tableM_port0_write_data``         out   32      tetra
``tableM_port0_read_data``,         in    32      tetra
``tableM_port1_read_data``
``lab_l``, ``lab_a``, ``lab_b``     out   15      tetra (stage 6)
``ingress_pixel_valid``,            in    1       tolerance
``ingress_sheet_start``,
``ingress_sheet_end``,
``ingress_word_dropped``
``ingress_region``                  in    4       tolerance
``tolerance_shadow``,               in    192,    tolerance
``gain_shadow``                           128
``delta_e``                         in    8 + F   tolerance (stage 36)
``score_valid``                     out   1       tolerance (stage 37)
``score``                           out   16      tolerance (stage 37)
``defect``                          out   1       tolerance (stage 38)
``severity``                        out   8       tolerance (stage 38)
``score_valid``, ``score_data``     in    1, 16   score_out
``score_out_valid``,                out   1, 16   score_out (stage 38)
``score_out_data``
=================================== ===== ======= ================================

F is the parameter ``DE_FRAC_BITS`` of ``dsu_tolerance`` (8 to 12).

9 Sizes and timing
==================

The sizes below come from the block's synthesis script
(``flow/lib/synth.tcl`` with the settings of ``flow/dsu/config.mk``) run on
each unit alone onto the ss 1.60 V 100 C Liberty, with ``DE_FRAC_BITS`` at
8. The block's synthesis keeps the hierarchy, so a unit maps alone as it
does in the block, and ``dsu_config`` and ``dsu_score_out`` give the same
counts as the unit report of the release run's synthesis. The counts are
taken before buffering, placement and scan replacement, so they are
estimates. ``dsu_tetra`` is counted once and is used twice.

================== ======== =======
Unit               Cells    Flops
================== ======== =======
``dsu_ingress``    443      110
``dsu_config``     389      348
``dsu_tetra``      3,852    424
``dsu_tolerance``  1,197    566
``dsu_score_out``  34       17
================== ======== =======

With 5% OCV and 0.4 ns of uncertainty, and no wire load, the longest
paths of the first netlists leave the slack listed below against 12.5 ns.

===================================================== ===========
Path                                                  Slack (ns)
===================================================== ===========
``px_in_data`` (5.6 ns input delay) to stage 1        3.7
Stage 1 to a table macro address pin (0.1 ns setup)   8.2
Table read data (6.8 ns) to the stage 3 capture       5.0
``dsu_tetra`` register to register (stage 5)          7.4
``dsu_tolerance`` stage 36 to 37                      4.9
===================================================== ===========

10 Reference model
==================

The reference model is ``model.dsu_model.Dsu``, with ``model.stream`` for
the word encoders, ``model.tetra`` for the interpolation and
``model.tolerance`` for the test of section 5.3. Every ``word()`` and every
idle cycle is one ``clk_px`` cycle, and the sideband is modelled cycle by
cycle with the timing of sections 3 and 5.2, because a write after a short
sheet can still reach that sheet. A score enters ``scores`` only when its
word has reached stage 38, so a testbench feeds ``idle()`` cycles before it
compares. ``reset_px()`` stands for a reset asserted in the cycle after the
last word or idle cycle fed. It discards every word still in the pipeline,
which loses the scores and events of the last 38 cycles and a
configuration write fed just before. ``python3 -m model.dsu_model
FILE`` runs a file of hex words (with ``idle N``, ``reset_px`` and
``reset_rec`` lines) and prints the scores and records.
