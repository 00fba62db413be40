.. ===========================================================================
.. synth_paths.rst
.. Run record: delta E stage 16 path after synthesis
.. ===========================================================================

==========================================
Delta E stage 16 path after synthesis
==========================================

1 Path
======

Stage 16 of ``dsu_de2000`` forms the hue difference and the hue sum of
the two pixels and decides whether the hues lie more than a half turn
apart (``hue_far``), which sets the top bit of ``stage16_mean_base``. In
the routed block of 3ee7a5d before repair, the path from
``u_de2000/front[1].u_cordic/hue[1]`` to ``u_de2000/stage16_mean_base[21]``
missed setup at ss by 2.55 ns, and repair left it at -2.126 ns. The
synthesized netlist of 5b571f9, whose RTL (2e64782) and synthesis
settings are those of 3ee7a5d, has the same path at the top of the delta E
unit before any placement. With pin loads only and ideal clocks it reads::

       Slack   Arrival  Depth  maj3  Startpoint -> endpoint
  1   -0.866    12.661     22    13  u_de2000/front[1].u_cordic/hue[1]$_SDFF_PP0_/Q -> u_de2000/stage16_mean_base[21]$_DFF_P_/D
  1  inv_1 maj3_4*12 o21ai_4 a31oi_4 o31a_4 maj3_4 xnor2_4 o41ai_1 mux2i_1 xnor2_1 mux2i_1

Each ``maj3_4`` takes 0.698 ns at ss with its two loads, so the twelve in
a row take 8.4 ns, as in the routed path. The 22-bit subtract has become a
ripple carry chain, and the compares against the half turn add a second
carry after it.

2 Cause
=======

Synthesis maps the subtract, the sum and both compares to Kogge-Stone
prefix adders. The generic netlist is then handed to ABC by module, and
for every module but ``dsu_cordic`` the flow uses Yosys's default ABC
script, whose mapper is ``&nf``. Given only the Liberty, ``&nf`` counts
every cell as one unit of delay. It first maps for the fewest cell levels
and then recovers area as long as no output of the module gets deeper.
The deepest cone of ``dsu_de2000`` is 22 cells, so every shallower cone,
the prefix adders included, may be rebuilt as a ripple chain up to 22
cells deep. A ``maj3_4`` counts as one level there, although it takes
0.70 ns at ss where a ``nand2_1`` takes 0.13 to 0.19 ns.

The delay target ``SYNTH_MAP_TARGET_PS`` does not reach these choices. It
is passed to ``&nf`` as well, but on the logic of stage 16 alone ``&nf``
gave the same mapping without it and at every value from 12 to 8,000, and
on the whole module the same at 8,000 and 5,000. The target only drives
the buffering and sizing after mapping, which cannot shorten a chain of
the largest ``maj3``. ABC's own timing of the mapped module showed the
miss, and nothing in the script acts on it. Its lines for ``dsu_de2000``
at 8,000 ps were::

  ABC: Ela   :  Delay =   22.00  Area =   131230.25  Gate = 19024  Inv =   662  Edge =  46831
  ABC: WireLoad = "none"  Gates =  19067 ...  Delay = 15616.56 ps
  ABC: WireLoad = "none"  Gates =  20128 ...  Delay = 11422.26 ps
  ABC: Start-point = pi87 (\hue[1][0]).  End-point = po1409 ($0\stage16_mean_base[21:0][21]).

The first line is ``&nf`` at 22 units, which are the 22 cells on the
critical path that ``stime`` lists. The second and third are ``stime``
after mapping and after sizing, 11.42 ns against the 8 ns target. OpenSTA
reads 12.66 ns, mainly because it adds the 0.694 ns clock to output of the
launch register and the 5% derate. At 5,000 ps every one of these figures
was the same. The unit delay was also seen on an 8-bit ripple adder, where
``&nf`` reported 8.00 for the eight cells that ``stime`` timed at 5.49 ns.

The path is therefore not made by stage 16 alone. Its length depends on
how far area recovery happens to take each chain toward the module's
depth, which moves with any change elsewhere in the module.

3 Method
========

Each setting was synthesized with ``make synth`` on one core, 3.3 to 4.3
minutes each. Settings that were not committed ran in a copy of the tree
made by ``git archive``, with the setting changed in
``flow/dsu/config.mk`` or given on the command line (for example
``make synth VARIANT=target7000 FLOW_ARGS="SYNTH_MAP_TARGET_PS=7000"``).

The scripts are those of commits 563aa05 (path report), c49ae3c
(equivalence) and f85483c (ABC figures).

``tclsh scripts/synth_paths.tcl RESULTS_DIR`` reads the ss Liberty, the
SRAM typical views, ``1_synth.odb`` and ``constraints/dsu_func.sdc`` in
functional mode with ideal clocks. It reports the 20 worst endpoints of
``u_de2000`` with their cell chains, logic depth (cells after the launch
register) and ``maj3`` count, and the worst path into the stage 16
registers. It does so twice. The first pass has pin loads only. The second
adds 3 fF of wire for every load pin of each net, about the extracted
wire capacitance of a routed database (813.6 pF, "Signal wire estimate
calibration", section 2) over the 250,605 load pins of this netlist. It
overloads nets of high fanout, which placement buffers, so it ranks paths
more than it predicts them. An endpoint counts against the margin when its
slack with pin loads is below 3.5 ns, the allowance for clock insertion.
With the 0.4 ns uncertainty and the setup time of the SDC, its data must
then arrive by about 8.3 ns.

ABC's figures came from
``VIEW_RESULTS=build/flow/results/sky130hd/dsu/base VIEW_TARGETS="8000 5000" yosys -c scripts/abc_view.tcl``,
which repeats the flow's steps up to the mapping and maps ``dsu_de2000``
with the flow's script made verbose. The logic of stage 16 alone was put
in a module of its own, with registers at its inputs, and taken through
the same steps. The ripple adder was
``yosys-abc -c "gen -a -N 8 adder.blif; read_lib -w LIB; read_blif adder.blif; strash; &get -n; &nf -v; &put; stime -p"``
with the ss Liberty as LIB.

4 Results
=========

The table gives the delta E unit with pin loads only, with its cells and
area and the whole block's cells. Cell counts are those of the flow's unit
report, and areas those of the synthesized database. Utilization is the
synthesized cell and macro area over the fixed core, as the floorplan check
reads it, which holds it to 46% within one point.

========================== ========= ===== ===== ====== ====== ======== ========= ======== ======
Setting                    Worst     Depth maj3  Under  Under  Delta E  Delta E   Block    Util.
                           (ns)                  0 ns   margin cells    area um2  cells    (%)
========================== ========= ===== ===== ====== ====== ======== ========= ======== ======
Flow settings (5b571f9)    -0.866    22    13    33     586    49,370   359,916   101,157  46.20
Target 7,000 ps            -0.866    22    13    33     582    49,370   360,098   101,157  46.21
Target 5,000 ps            -0.866    22    13    33     582    49,370   360,098   101,157  46.23
``dsu_de2000`` sized       -0.042    21    1     1      131    65,208   398,480   116,995  46.81
Also ``dsu_de_terms``      +4.439    38    0     0      0      72,716   417,110   124,503  47.10
Also ``dsu_sqrt``          +4.439    38    0     0      0      73,000   417,723   124,787  47.11
Stage 16 rewritten         -0.042    21    1     1      567    49,327   361,898   101,114  46.24
RTL of 6042b10             -0.223    21    4     2      534    49,310   361,180   101,097  46.22
========================== ========= ===== ===== ====== ====== ======== ========= ======== ======

The worst endpoint is ``stage16_mean_base[21]`` in the first three rows,
``u_tw/value[13]`` (the T-weight table) in the sized and rewritten rows,
``u_sc/value[14]`` with the table units sized, and ``rc_middle`` with the
RTL of 6042b10. The stage 16 path itself and the figures with 3 fF per
load pin are given below.

========================== ======== ===== ===== ======== ======== ====== ======
Setting                    Stage 16 Stage Stage Stage 16 Worst,   Under  Under
                           arrival  16    16    slack,   3 fF     0 ns,  margin,
                           (ns)     depth maj3  3 fF     (ns)     3 fF   3 fF
========================== ======== ===== ===== ======== ======== ====== ======
Flow settings (5b571f9)    12.661   22    13    -2.289   -6.090   584    1,492
Target 7,000 ps            12.661   22    13    -2.289   -6.090   580    1,492
Target 5,000 ps            12.661   22    13    -2.289   -6.090   580    1,492
``dsu_de2000`` sized       5.774    23    0     +2.508   -4.046   102    1,299
Also ``dsu_de_terms``      5.774    23    0     +2.508   -0.306   5      1,263
Also ``dsu_sqrt``          5.774    23    0     +2.508   -0.306   5      1,243
Stage 16 rewritten         9.305    20    5     -0.540   -4.789   546    1,464
RTL of 6042b10             11.439   18    9     -1.197   -5.023   518    1,452
========================== ======== ===== ===== ======== ======== ====== ======

A lower target changed no cell of the delta E unit's logic, only some
sizes elsewhere. With ``dsu_de2000`` on the sized script, whose ``map``
step times each cell from the Liberty, stage 16 became a 23-cell path of
small gates arriving at 5.77 ns, and none of the unit's own registers is left
under the margin. The 131 endpoints that remain are all inside the table
and root instances (``dsu_de_terms`` and ``dsu_sqrt``), 5 to 15 each, which
the default script still maps. The sized path of stage 16 is::

  nand2_1*5 a31oi_1 nor2_1*4 a21oi_1 o21ai_0 nand2_1 a21oi_1 or2_2 xor2_1 nand2_1 nor2_1 nand3_1 o21ai_0 nand3_1*2 nand2_1

5 Luck or structure
===================

Commit d527269 is not in this repository. Its repair ran on the base
stages of 6042b10, whose ``dsu_de2000.v`` differs from 2e64782 only in
stage 26, so that file was synthesized in a copy of the tree. Its stage 16
path is the same ripple structure, three ``maj3`` shorter::

  inv_1 maj3_4*9 xor2_1 or4_4*3 nor4_2 nor3_1 o21a_1 o31a_1

It arrives at 11.44 ns against 12.66 ns, still 3 ns past the margin. A
change in stage 26 moved this path by 1.2 ns, so its absence from the
worst paths of that layout was luck, and the structure is the same.

6 Stage 16 rewritten
====================

The compare was rewritten to read the difference's top bits, with every
register bit unchanged::

  wire hue_low_equal = hue[1][ANGLE_BITS-2:0] == hue[0][ANGLE_BITS-2:0];
  wire hue_far = (hue_difference[ANGLE_BITS] ^ hue_difference[ANGLE_BITS-1]) & !hue_low_equal;

``tests/formal/stage16/run.sh --new FILE`` proved the rewritten module
equal to that of 5b571f9 with Yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` at DE_FRAC_BITS 8, 10 and 12 (8,771, 9,648 and 10,543
``$equiv`` cells, all proven). A copy without the ``hue_low_equal`` term
was caught at DE_FRAC_BITS 8 with one unproven cell (``hue_far``).
``make test`` in ``tests/unit/de2000`` with the rewritten file in place
ended ``UNIT PASS``, 4,000 pixels at each width with no miss.

The second carry went, but the subtract was again mapped as a ripple
chain, now of 20 cells with 5 ``maj3``, arriving at 9.31 ns. That is past
the margin and as fragile as before, so the rewrite was not taken.

7 Recommendation
================

The next layout should map ``dsu_de2000`` with the sized script
(``SYNTH_SIZED_MODULES = dsu_cordic dsu_de2000``). It takes the stage 16
path from 12.66 to 5.77 ns and the unit's failing endpoints from 33 to 1,
and leaves no register of the unit's own logic under the margin. Its cost
is 15,838 cells (101,157 to 116,995, 15.7% more), 38,564 um2 of cell area
(10.7% more in the unit) and 0.6 points of utilization (46.20 to 46.81%).
Placement and routing times will grow with the cell count. At 101,097
cells global placement took 45.5 minutes in the run of 6042b10, so about
7 more minutes can be expected there, by estimate.

Sizing the table units as well would clear every endpoint under the
margin, but it brings utilization to 47.10%, outside the floorplan check's
band. A core large enough for 46% would take the die over the goal of
6,500,000 um2, so that setting is not recommended. The 131 endpoints that
the recommended setting leaves under the margin are the table units'
interpolation paths. The worst of them, ``u_tw/value[13]``, keeps the
-0.042 ns that it has with the flow settings.

8 Not done
==========

No run went past synthesis, so the effect on placed, routed and repaired
timing, on the tree, on congestion and on run time is not measured. The
CI stages, ``signoff run --early``, the floorplan check and sign-off's
equivalence of the new netlist were not run for the recommended setting.
The utilization figures were computed from the synthesized databases as
the floorplan check computes them. Scan is not in the synthesized netlist,
so its cost on each path is not in these figures. The 3 fF load is a
rough model that overloads nets of high fanout. ABC's unit delay is
inferred from its output, as described in section 2, not from its source.
The rewritten stage 16 was not run in the top-level testbench, and the
unit test used the standard mix only.
