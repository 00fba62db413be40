# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. Release 1.0 rests on the release run
(`runs/release.rst`): one `make signoff` in one invocation from a clean
checkout of commit b60c75b into an empty build folder, which built every
stage, the post-route repair, sign-off, the project's own checks and the
hand-off views in 4 h 02 min. The tag `v1.0` is the commit that adds this
run's figures, pending list and record to b60c75b; its RTL, flow and
scripts are those of b60c75b. Sign-off's verdict was SIGNOFF FAIL (not
signed off): 24 checks passed, among them LVS, equivalence, routing, IR
drop, power, crossings, gate-level simulation, bench, coverage, mutants
and goals. Antenna failed only because its pending row had gone stale (no
net breaks an antenna rule, 13 nets in the closure run), and DRC failed on
one mcon spacing marker (ct.2), a router via too close to a cell's own
cut on the same pin. Setup at ss
misses by 0.758 ns on 39 endpoints (-2.112 ns in the closure run), led by
the tolerance unit's stage 37 and the labeler's flush registers; slew,
capacitance, clock slew at tt, the clock report, RC correlation and two
planted faults stay open. Global routing found no overflow, detailed
routing no violation. The table below gives that run's figures.

A later whole run (`runs/closure2.rst`), one `make signoff` from a clean
checkout of commit 45e247e, measured the RTL change of that commit with
the release flow. Its post-route repair reached -0.071 ns on its own
estimate, but the whole reroute that follows left setup at -3.251 ns on
67 endpoints, led by long labeler nets behind small placement buffers,
with 457 slew pins, 3 antenna nets and 20 clock pins over the tt edge.
Its verdict was SIGNOFF FAIL with 23 passed (antenna, a stale DRC row and
the die-area goal failed), and its clock report, RC correlation (159 of
500) and stage margins failed. The die grew to 6,505,000 um2 because the
core was sized from the larger netlist; the outline is now fixed at the
release run's (commit 28174f9). The pending list gives that run's
figures beside the release run's. The
flow changes made after it, judged at the tree step or global route on
the release run's databases, have not yet run in a whole run: cell cuts
as router obstructions (`runs/cell_cuts.rst`), the delay-balanced clock
tree (`runs/clock_balance.rst`) and the spreading of the delta E table
units (`runs/spread_trial.rst`).

![Routed DSU](runs/images/routed.png)

GDS of the repaired block from the release run, drawn by
`scripts/routed_image.py`: eight SRAM macros in two rows, the logic in the
middle band at a placement density of 0.45.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 3abd62d (CI) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.758 ns (39 of 40,911 endpoints, 9.27 ns in all): tolerance stage 37, the labeler's flush registers, the delta E unit and the blob store | release run, `eco` variant |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | met at every corner in both modes (worst +0.138 ns) | release run, `eco` variant |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 99,887 (16,450 flip-flops) | release run, synthesis |
| Die area | at most 6,500,000 um2 | 6,481,867 um2 (die 3,590.54 x 1,805.27 um) | release run, floorplan |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,570.06 x 1,784.32 um core, 46% | release run, floorplan |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI on a clean checkout of 624e893 |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: no overflow; detailed route: no violation; DRC one ct.2 (mcon spacing) marker, a router via beside a cell's cut; LVS clean | release run, `eco` variant |
| Antennas | no violation | none | release run, `eco` variant |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | release run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; of the four survivors three are proven equivalent and one is undecided (`runs/mutant_survivors.rst`) | release run |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 0.639 ns and 4.373 ns, macros 4.379 ns; `clk_rec` 0.029 ns | `make checks` in the release run, `eco` variant |
| Static IR drop | at most 3% per rail | VSS 0.246%, VDD 0.185% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | release run, `eco` variant |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 91 of 500 paths outside the bounds; stage margins pass (routed -0.758 ns) | `make checks` in the release run, `eco` variant |

## RTL freeze

The RTL is frozen at commit 0ebaf14, with `DE_FRAC_BITS` at 8. Its
synthesized netlist has 98,499 cells (16,584 flip-flops) and 2,938,091 um2
of area, of which 1,994,837 um2 are the eight macros. At 46% starting
utilization this gives a core of 3,574.20 x 1,784.32 um at (10.12, 10.88).
From the freeze on, every RTL change names the report, review finding or
failing test that calls for it, in its commit and in the run record that
follows it (specification, section 11).

Three changes have followed. Commit e0afd72 moves the labeler's group
select into the first lookup stage, called for by the first pass's worst
path (`runs/first_pass.rst`). Commit 9df99f0 registers the labeler's flush
set with the found label already cleared, called for by the full sign-off
run, whose 25 failing endpoints were all that loop
(`runs/full_signoff.rst`); it is proven cycle-equivalent at the ports
(`tests/formal/labeler_flush`). With both the netlist has 99,887 cells
(16,450 flip-flops), and the core is 3,570.06 x 1,784.32 um. Commit
45e247e, called for by the release run's setup report
(`runs/release.rst`, section 4), searches the labeler's two flush sets
side by side ahead of the first-cycle select (proven equivalent in
`tests/formal/labeler_flush`), and moves the tolerance unit's severity
product to a stage 38 on the run builder's side. The score latency stays
38 cycles; the record path is one cycle later, and the short-sheet
exception for `MIN_AREA` and `MIN_PEAK` grows from 36 to 37 words
(interface, section 4.2). Its netlist has 101,097 cells (16,475
flip-flops).

## Status

Closed: the specification, interface and review table; the bit-accurate
reference model, now exact under back-pressure, so that the testbench
checks every record beat against one value; the whole RTL at full size
with all eight macros; the self-checking testbench (eleven runs) with
coverage and mutants above their bars, and formal proofs for three of the
four surviving mutants; the unit tests; constraints for the modes `func`
and `shift`; the technology set-up with its view checks; synthesis,
floorplan, power grid, scan insertion and stitching of eight chains,
placement, the clock trees, global and detailed routing with no overflow
and no violation, antenna repair with no violation left, fill and GDS;
the post-route repair; the hand-off views (`make handoff`, run after
sign-off by `make signoff`, each view read back once); the integration
notes; the project's own check scripts; and CI, which passed on a clean
checkout of commit 28174f9 (894 s), whose global placement ran the
spreading step on the fixed outline.

Open, each listed in `signoff/pending` with its figures from the release
run and the later run of 45e247e:
- Setup at ss: -0.758 ns on 39 endpoints in the release run, led by the
  tolerance unit's stage 37 and the labeler's flush registers, which
  45e247e restructures. The run of 45e247e no longer fails on either, but
  its whole reroute after the post-route repair lengthened labeler nets
  behind `buf_1` and `buf_2` placement buffers (up to 402 fF), and setup
  came to -3.251 ns (`runs/closure2.rst`, section 3). The post-route
  repair still routes every net again: an incremental trial on the
  release block ended with 197 violations, 54 of them among kept nets
  only (`runs/release.rst`, section 7).
- Slew and capacitance: 360 pins over 1 ns at ss in the release run
  (worst 3.173 ns, `u_de2000/u_sc`), 457 in the run of 45e247e (worst in
  the labeler). In the delta E unit the cause is routing demand 2 to 3.4
  times the mean over its table units; the spreading trial cut slew pins
  at global route from 1,156 to 847 and setup there from -2.017 to
  -1.150 ns on the release placement.
- Antennas: none in the release run, 3 nets on met3 in the run of 45e247e
  (two SRAM inputs and one labeler net).
- DRC: one ct.2 marker in the release run, a router via beside a cut that
  the platform's cell LEF leaves out. The cuts are now added to the
  masters before detailed routing (`runs/cell_cuts.rst`); the marker's
  net rerouted with them gives no marker in the kit deck (own run).
- Clock: `clk_px` register skew 0.639 ns at ss against 0.30 and insertion
  4.373 ns against 4.0 in the release run; clock slew at tt over 150 ps
  on 10 pins, and on 20 in the run of 45e247e. The delay-balanced tree
  gives 0.205 ns of skew, 3.866 ns of insertion and no pin over 150 ps at
  the tree step; it has not been routed.
- RC correlation: 91 of 500 paths outside the bounds in the release run.
  Apart from the 46 paths of the old flush fan-out, most misses come from
  the estimate's single capacitance per micron, where extraction ranges
  from 0.150 to 0.213 fF with track use, and the rest from detours in one
  congested column of the delta E unit (`runs/rc_causes.rst`). A
  density-aware estimate would bring the count to about 21 at best; it
  has not been built.
- The clock and RC-correlation faults can only be shown once those checks
  pass on the design.
- Mutant 100 is undecided: its proof holds only under the labeler's label
  order, which is not proven.
- `make signoff` from an empty build needs about 4 h on this machine
  (release run). `make -n signoff` is not a dry run: its recipe holds `$(MAKE)`,
  so make starts the flow and sign-off for real.
- An RTL file saved in the checkout while the flow runs makes the next
  flow step synthesize again; the closure run went on in a separate
  checkout of its commit for that reason (`runs/closure.rst`, section 1).

## Build and test

The project needs these tools of the `chip` machine image, which it uses
where they lie: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, KLayout, Verilator, Icarus Verilog and Python 3.11.
`.ci/run` installs the Debian packages it needs on top.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis and global placement with the stage gate, `signoff run --early` on the placed database, and the floorplan check |
| `make setup` | Run-time kit views in `build/kit` and their checks |
| `make synth`, `make floorplan`, `make place` | The flow through global placement, one database a stage |
| `make placed-timing`, `make cts-timing` | Slow-corner timing reports after placement and after the clock tree |
| `make finish` | The whole flow to the final database and GDS |
| `make eco` | `make finish`, then the post-route repair of the finished database, with its final report and GDS in the flow variant `eco` |
| `make signoff` | `make eco`, then `signoff run signoff/dsu.toml --record` on the `eco` variant beside the project's own checks |
| `make handoff` | Hand-off views of the repaired block (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC per mode) in `build/handoff`, each read back once, with a manifest; run by `make signoff` after sign-off |
| `make checks` | The project's own checks: scan shift through every chain, four-state reset runs on RTL and final netlist, clock skew and insertion delay, RC correlation, stage margins |
| `python3 tests/cases/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 tests/unit/<unit>/run*.py` | Unit tests against the model |

`build/` holds every result and is not committed. Each stage saves its
database, and `make signoff` starts again after the last finished stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/` | Bit-accurate reference model and a floating-point CIEDE2000 |
| `tb/`, `tests/cases/` | Top-level testbench and its generated case files |
| `tests/unit/` | Unit tests of each unit against the model |
| `tests/faults/` | Planted faults that each check of the project must catch |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/lib/`, `flow/dsu/` | Flow library (stage hooks, kit set-up, stage margins) and the block's settings, floorplan, grid and clock files |
| `scripts/` | The project's own checks and the layout pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, unit chapters, review findings, integration notes |
| `runs/` | Table of runs, `signoff.csv` and a record of each run that decided something |
