.. ===========================================================================
.. negative_sum.rst
.. Run record: sum of squares below zero in the delta E datapath
.. ===========================================================================

=================================================
Sum of squares below zero in the delta E datapath
=================================================

1 Cause and fix
===============

Stage 26 of ``dsu_de2000`` adds u**2, v**2, w**2 and R_T v w as a signed
sum. R_T v and w are each rounded down on their own. Where R_T is close to
its lowest value of -1.73, at hues near 275 degrees and high chroma, and v
and w are a few LSB, the rounded R_T v w can exceed the squares, and the sum
then lies 1 to 6 LSB below zero. Stage 26 kept its low 2F + 12 bits, and the
final root read them as unsigned, which gave delta E 16.0. The model formed
the same sum and returned about one output LSB, because its normalising step
masks a negative Python integer. Neither result was specified, and the unit
test held no such pair, so the difference went unseen.

Commit 2e64782 takes a negative sum as zero in stage 26, from the sign bit
of the 2F + 14-bit sum, and the model takes max(0, sum). A pixel whose sum
rounds below zero now reads delta E 0 in both. Every other sum stays below
2**(2F + 12), so the clamp changes nothing else.

2 Where the sum falls below zero
================================

The model was searched for such pairs. The sum before the clamp was formed
from the model's shifted terms as nl**2 + nc**2 + nh**2 + nr nh. Reference
and scan have equal L* unless stated, and the sum then does not depend on
L*. Steps are in input codes of 1/128. The searches are listed below.

==== ============================================= ============ ============
F    Pairs                                         Evaluated    Below zero
==== ============================================= ============ ============
8    Hue 255 to 295 deg, C*ab 10 to 70, random     593,251      303
     steps of 1 to 6 in a* and b*
8    Hue 260 to 290 deg, C*ab 40 to 128, random    8,214,579    3,679
     steps of up to 20 in a* and b*
10   Hue 255 to 295 deg, C*ab 10 to 70, random     242,190      0
     steps of 1 to 6 in a* and b*
10   Hue 240 to 310 deg, C*ab 20 to 128, random    253,574      0
     steps of up to 20
10   Hue 260 to 290 deg, C*ab 40 to 128, random    24,580,005   87
     steps of up to 20
10   a* -6.25 to 6.25, b* -128 to -115.6, every    20,295,877   532,109
     code, all eight steps of one code
10   a* -31.25 to 31.25 every 5 codes, b* -128 to  4,679,723    35,707
     -93.75 every 3 codes, steps of 1 in b*
12   Hue 260 to 290 deg, C*ab 40 to 128, random    8,175,708    0
     steps of up to 20
12   As the second grid at F = 10                  4,679,723    0
12   a* -11.7 to 11.7 every 3 codes, b* -128 to    9,550,541    0
     -109.4 every 2 codes, all eight steps
==== ============================================= ============ ============

At F = 8 about one pair in 2,000 of the blue region falls below zero, at
hues of 255 to 290 degrees and C*ab from 35 up, by 1 to 6 LSB. A lightness
difference does not prevent it. At L* 250 a step of one code in L* gives
nl = 2 and leaves the pair (32000, 1283, -13950), (32001, 1285, -13955) at
-2.

At F = 10 every negative sum found has C*ab from 114.0 to 128.6, a hue of
266.5 to 279.7 degrees, and a scan b* one code below the reference. Each is
-2 (nc 4, nh 3, nr -9). Close to the b* axis below b* -115.6 about one such
step in five falls below zero. The first pair found is reference (7922, 373,
-15862) and scan (7922, 373, -15863), L* 61.9, a* 2.9, b* -123.9, which
reads 16.0 at F = 10 without the clamp. These colours lie far beyond the
printed blue of the colours run (b* -54.8), but every input code is legal.
No pair below zero was found at F = 12.

3 Unit test
===========

``make test`` in ``tests/unit/de2000`` was run with the RTL of 2e64782 and
again with the ``dsu_de2000.v`` of its parent, given through the make
variable ``RTL`` and a build folder of its own. The long mix was run as
``make test VECTORS=200000 MIX=near``. Misses per width are listed below.

================================= ============ ======= ======= =======
Vectors                           RTL          F = 8   F = 10  F = 12
================================= ============ ======= ======= =======
4,000 of 2e64782                  Parent       0       0       0
4,000 of 1efa269                  Parent       6       2       0
4,000 of 1efa269                  2e64782      0       0       0
200,000, ``MIX=near``, 1efa269    Parent       37      2       0
200,000, ``MIX=near``, 1efa269    2e64782      0       0       0
================================= ============ ======= ======= =======

The former vectors passed on the faulty RTL. The misses on the parent are
as many as the pixels whose model sum lies below zero, and every miss
printed reads 16.0. The 4,000-pixel run on the parent printed::

    MISS pixel 0: got 1000 expected 0000 inputs 17d804b1e49417d804b2e492
    DE_FRAC_BITS 8: 4000 pixels checked at latency 30, 6 misses
    MISS pixel 2: got 04000 expected 00000 inputs 1ef20175c20a1ef20175c209
    MISS pixel 55: got 04000 expected 00000 inputs 19000000c00119000000c000
    DE_FRAC_BITS 10: 4000 pixels checked at latency 30, 2 misses
    DE_FRAC_BITS 12: 4000 pixels checked at latency 30, 0 misses
    UNIT FAIL

Pixel 55 is the edge pair (6400, 0, -16383), (6400, 0, -16384) on the b*
axis. On 2e64782 every width ends with ``BENCH PASS`` and the run with
``UNIT PASS``.

4 Top-level testbench
=====================

``tb/dsu_tb.sv`` was built with Verilator 5.046 (``--binary --timing``,
timescale 1ns/1ps) from the RTL files of ``design.json``, the kit's SRAM
models with VERBOSE at 0 and the kit's cell models, once with each
``dsu_de2000.v``. Run ``colours`` (``+test=colours +period_ns=12.5``) on the
parent printed::

    ERROR word 19881: score expected 0000 got 8800 (delta_e 2048, defect 1)
    ERROR record 132 mismatch at entry 131: expected 00000000 00000000 00000000 class 4 (x 0..0 y 0..0 peak 0 area 0 sum 0<<0), got e0000000 00000000 00e00001 user 0 (x 0..0 y 0..0 peak 224 area 1 sum 224<<0)
    ERROR summary 4: blobs_sent expected 0 got 1
    BENCH FAIL

and on 2e64782 ``summary 4: sent 0`` and ``BENCH PASS``. All eleven runs
pass on 2e64782, and on the parent only ``colours`` fails. Sign-off's own
check, ``signoff run signoff/dsu.toml --only design,bench`` on 1efa269,
printed::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 28 s

The bench runs at the frozen DE_FRAC_BITS of 8. There the F = 10 pair sums
to +1 and reads 0 with either RTL, so the bench holds no pixel for it. Every
negative sum found at F = 8 takes the same path through stage 26 as the
colours pixel, so no further pixel was added.

5 Range audit
=============

Every place where a signed intermediate of ``dsu_de2000``, ``dsu_de_terms``,
``dsu_cordic``, ``dsu_sqrt`` or the model meets an unsigned field, a
truncation, a shift count or a table argument was examined. The table gives
whether the value can leave its field and whether RTL and model agree there
bit for bit. Bounds were taken from the formats and from the tables of every
width from 8 to 12. A sweep of about 100,000 normalised CORDIC inputs a width
(largest magnitudes, every direction, G from 0 to 0.5) gave the CORDIC
figures. The values seen are the extremes over the 200,000 pixels of the long
mix at F = 8, 10 and 12.

.. list-table::
   :header-rows: 1
   :widths: 30 34 20 16

   * - Place
     - Can it leave its field
     - RTL and model agree
     - Checked by
   * - Sum of squares, stage 26, 2F + 12 bits unsigned
     - Yes, 6 LSB below zero at F = 8 and 2 at F = 10, none found at F = 12
     - Yes from 2e64782, zero in both
     - Search, unit test, long mix
   * - T table fraction, uncorrected mean hue within its segment plus the
       residual sum
     - Negative by design, within 0.32 of a segment either side (-0.31 to
       1.31 seen), inside the fitted -0.35 to 1.35
     - Yes, both shift down by floor (``>>>`` on a signed value, ``>>`` on a
       Python integer)
     - Bounds, CORDIC sweep, long mix
   * - G, negative table value taken as zero
     - No, the table gives 0 to 2**(F+3) in every segment, so the clamp never
       acts
     - Yes
     - Table bounds
   * - p, stage 20, F + 8 bits unsigned
     - No, the T table stays above 0.0033 over its fitted range, and p stays
       below 4.3 (4.08 seen)
     - Yes. The model's octave 3 and clamp at 1 + p = 16 have no RTL
       counterpart and are out of reach
     - Table bounds, long mix
   * - Block shift, 3 bits
     - No, u, v and W bound it to 7 (5 seen)
     - Yes
     - Bounds, long mix
   * - Shift of w, octave plus block shift, 4 bits
     - No, at most 9 (6 seen)
     - Yes
     - Bounds, long mix
   * - Shift of W, exponent plus F less pair, 5 bits
     - No, F - 3 to F + 15 (7 to 24 seen)
     - Yes
     - Bounds, long mix
   * - Final exponent, rounding shift and saturation
     - No, -19 to 6
     - Yes. Saturation from exponent 4 matches because the final root is at
       least 2**(F+4) for a nonzero sum
     - Table bounds, long mix
   * - CORDIC y after rotation 8, truncated to F + 4 bits
     - No, at most 0.72 of the field
     - Yes
     - CORDIC sweep, long mix
   * - Residual angle, F + 4 bits
     - No, at most 5.10 2**F against 8 2**F
     - Yes, the negated reciprocal is -(x + y) from inverted operands and
       floors as the model does
     - CORDIC sweep, long mix
   * - CORDIC x and K C', F + 11 bits, shift 0 included
     - No, at most 0.74 of the field
     - Yes
     - CORDIC sweep, edge pixels
   * - Hue and mean hue, modulo F + 13 and F + 14 bits
     - Wraps by design
     - Yes, Python ``%`` and ``&`` on a negative integer give the same
       residue
     - Edge pixels at 0 and 180 degrees, long mix
   * - Hue difference, phi in one's complement, sign of the sine
     - No, within a half turn after one wrap, sine index at most 128
     - Yes, the RTL's negation gives -floor(x), as the model's -sine
     - Long mix
   * - Values of the ten segment tables
     - No, every table fits its value field at every width
     - Yes
     - Table bounds
   * - u, v and R_T v, F + 11 bits
     - No, u at most 0.46 of the field over every L* pair
     - Yes
     - Bounds, long mix
   * - Shifted u, v, w and R_T v, F + 6 bits
     - No, below 2**(F+4), with w at most 1.22 and R_T v 1.73 times that (0.70
       of the field seen)
     - Yes
     - Bounds, long mix
   * - C*ab shift at stage 6, lightness offset and its magnitude
     - No
     - Yes
     - Bounds, edge pixels

No place was found where RTL and model can differ, and the long mix matched
at every width.

6 Not checked
=============

Widths 9 and 11 were not simulated, only their table bounds were checked.
The input space was sampled, not covered, so the values seen are extremes of
the samples and the bounds above are derived from the formats. The searches
of section 2 ran on the model outside the repository. The netlist was not
simulated, and sign-off's coverage and mutant checks were not run.
