# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. Release 1.0 (tag `v1.0`) rests on the
release run of commit b60c75b (`runs/release.rst`), whose verdict was
SIGNOFF FAIL. Every run since is listed in `runs/README.rst`.

The RTL takes a negative sum of squares as zero in stage 26 of the delta
E unit since commit 2e64782 (`runs/negative_sum.rst`). The latest
signed-off run is `make signoff` of commit c3e3e94, whose post-route
repair ran its third round, and whose sign-off, project checks and
hand-off views ran, at commit cea4d62 (`runs/closure8.rst`). That run
maps the delta E unit with the sized synthesis script (e642b7a), places
each scan output buffer at its pin (e715280), removes a clock cone that
the tree step had left on the `clk_px` port buffer (d310e3a), holds the
cells far from the spread bins in place while the spreading step places
again (4ac5e23, c3e3e94), and narrows the `clk_px` register spread on the
extracted tree in the last repair round (a17598b, cea4d62). It routed
with no global-route overflow and no detailed-route violation in the base
run and in each repair round.

Sign-off of the repaired block ended SIGNOFF FAIL with 26 checks passed,
among them DRC, LVS, antenna, routing, IR drop at the block's 0.5%
share, equivalence, gate-level simulation, the bench, capacitance at
every corner and hold at every corner in both modes. Setup at ss is open
at -0.441 ns on 8 endpoints (1.61 ns in all), in the delta E unit's
sine-cosine table. Electrical fails with 25 slew pins at ss, just over
1 ns, on three nets of the tetrahedral units loaded with antenna diodes.
Clocks fails on the edge at tt of 50 `u_config` shadow register clock
pins, 0.183 to 0.201 ns against 0.150. The project's checks read 0.348 ns
of `clk_px` register skew with 3.996 ns of insertion, 114 of 500 paths
outside the RC bounds and 3 of 466 SRAM inputs over 0.5 ns at ss. The
figures in the table below come from this run unless a row names
another. Mutant 100 stays undecided (`runs/mutant_survivors.rst`).

![Routed DSU](runs/images/routed.png)

GDS of the repaired block of the run of c3e3e94 repaired at cea4d62
(`runs/closure8.rst`),
drawn by `scripts/routed_image.py`: eight SRAM macros in two rows, the
logic in the middle band.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload` in the sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.441 ns (8 of 40,961 endpoints, 1.61 ns in all), in the delta E unit's sine-cosine table; repair of d527269 -0.160 ns on 15 endpoints | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`); `runs/closure5.rst` |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | met at every corner in both modes (worst +0.122 ns at ff) | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 117,293 synthesized with the sized mapping of e642b7a, 111,476 of them buffers and ties aside (sign-off's count); 16,475 flip-flops | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Die area | at most 6,500,000 um2 | 6,481,867 um2 (die 3,590.54 x 1,805.27 um, fixed in the flow) | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`), goals |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,570.06 x 1,784.32 um core, 46% | release run, floorplan |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI on a clean checkout of 624e893 |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: no overflow; detailed route: no violation, also after each repair round; DRC clean; LVS clean | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Antennas | no violation | none | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Coverage | 90% of lines and branches | 95.5% lines, 94.5% branches | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; of the four survivors of the release run three are proven equivalent and one is undecided (`runs/mutant_survivors.rst`) | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`); release run |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 0.348 ns (3.648 to 3.996 ns) and 3.996 ns (0.405 and 4.039 ns before repair), macros within 0.428 ns of the register mean; `clk_rec` 0.049 ns; repair of d527269 0.392 and 4.069 ns | `make checks` on the repaired block of the run of c3e3e94 repaired at cea4d62 |
| Static IR drop | at most 0.5% per rail, the block's share of the 3% from the chip's supply (integration datasheet, section 4.2) | VSS 0.246%, VDD 0.185% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | sign-off of the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`) |
| SRAM input transition | 0.5 ns at every corner, the limit the flow repairs to | 3 of 466 pins over at ss after repair, worst `u_table_scan_1/u_macro/din0[15]` 0.510 ns (63 before repair); none at tt and ff | `sram-pin-slew` on the repaired and the unrepaired block of the run of c3e3e94 |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 114 of 500 paths outside the bounds (repair of d527269 104); stage margins pass (routed -0.442 ns) | `make checks` on the repaired block of the run of c3e3e94 repaired at cea4d62 |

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
38 cycles, and the record path is one cycle later. Its netlist has 101,097 cells (16,475
flip-flops). Commit 2e64782, called for by a failing test, a near blue
pair whose sum of squares rounds below zero and read delta E 16.0, takes
a negative sum as zero in stage 26 of the delta E unit and in the model
(delta E chapter, section 3). Commit e642b7a leaves the RTL as it is and
maps the delta E unit with the sized synthesis script, which gives
116,995 cells.

## Status

Closed: the specification, interface and review table; the bit-accurate
reference model, exact under back-pressure, so that the testbench checks
every record beat against one value; the whole RTL at full size with all
eight macros; the self-checking testbench (eleven runs) with coverage and
mutants above their bars, and formal proofs for three of the four
surviving mutants; the unit tests, among them the delta E unit's pairs
whose sum of squares rounds below zero; constraints for the modes `func`
and `shift`; the technology set-up with its view checks; synthesis,
floorplan, power grid, scan insertion and stitching of eight chains,
placement with the labeler spreading, the clock trees, global and detailed
routing with no overflow and no violation, DRC with no marker and the
stage margins, fill and GDS; the post-route repair, which routes only the
changed nets, each round saving its whole route before its antenna
rounds; antennas, DRC, LVS, IR drop, capacitance, hold, equivalence and
gate-level simulation, and `clk_px` insertion within 4.0 ns, on the
repaired block of the run of c3e3e94 repaired at cea4d62; the hand-off
views (`make handoff`, run after sign-off by `make signoff`, each view
read back once); the integration notes; the project's own check scripts;
and CI, which passed on clean checkouts of commits a8782e3 (1,171 s),
db814e1 (1,196 s), 96185b9 (1,246 s), 9b212b3 (1,133 s), 4b5ccf8
(1,250 s), 16936dd (1,127 s), c3e3e94 (1,183 s) and fd5717d (1,528 s).
The commit after fd5717d changes only documents.

Open. Sign-off's own items are listed in `signoff/pending`, one row for
each failing item with its figure, and the project's own checks under
keys of their own (`runs/closure8.rst`, sections 7 and 8):
- Setup at ss (`slack:setup/func/ss_100C_1v60`): -0.441 ns on 8
  endpoints, 1.61 ns in all, worst `u_de2000/u_sc/table_d[6]` to
  `value[15]`: 24 cells and 12.06 ns of data path in the delta E unit's
  sine-cosine table, which the post-route repair, held to the cells'
  footprints, does not shorten. The repair of d527269 read -0.160 ns on
  15 endpoints, so this figure is past the one listed before the delta E
  repair. The stage 16 ripple of finding Z1 no longer fails.
- Slew (`electrical:slew/func/ss_100C_1v60` and the same item in
  `shift`): 25 pins over 1 ns at ss, worst 1.114 ns, on three nets of the
  tetrahedral units that each carry 4 to 10 antenna diodes of the global
  route's repair; none at tt and ff, and no capacitance pin over at any
  corner (finding Z2).
- Clock edge at tt (`clocks:slew/func/tt_025C_1v80` and the same item in
  `shift`): 50 `u_config` shadow register clock pins over 150 ps, 0.183 to
  0.201 ns, behind the configuration unit's gated clocks. The post-route
  repair does not touch these nets; the run of 3ee7a5d passed this item,
  and the tree step's cause was not read.
- Clock skew (`clock_report`): `clk_px` register skew 0.348 ns at ss
  against 0.30, with insertion 3.996 ns within 4.0 (finding Z3). The
  last repair round took the spread from 0.386 to 0.347 ns on its own
  extraction; the earliest registers hang on branches whose upper tree
  routed faster than the tree step's estimate, and their leaves cannot be
  made smaller within the 0.20 ns edge bound.
- RC correlation (`rc_correlation`): 114 of 500 paths outside the bounds,
  against 104 in the repair of d527269, so past the figure listed before.
  67 of them are the labeler's `free_map` and `flush_pending` paths, whose
  wire capacitance the placement estimate reads 12% low on average; the
  estimate has a single capacitance per micron, for which OpenROAD offers
  no density-aware form (`runs/rc_estimate.rst`).
- SRAM input transition: sign-off holds the address and mask pins only to
  the SDC's design-wide 1.0 ns, because OpenSTA rejects
  `set_max_transition` on a pin, an instance or a Liberty cell (STA-0100,
  tried again with sign-off 1.6d). The project's check `sram-pin-slew`
  holds every SRAM input to 0.5 ns at each corner in its place, under a
  pending row whose reason starts with `tool:`. It was seen to fail on the
  synthesized netlist (72 of 466 pins over at ss), and finds 3 pins over
  at ss on this repaired block (worst 0.510 ns).
- The faults `clock_off_tree` and `rc_estimate` can only be shown once
  the clock report and RC correlation pass on the design.
- Mutant 100 is undecided: its proof rests on the labeler's label order,
  whose lemma proves three of its four step groups, while the label terms
  give no verdict within 900 s and the lemma assumes the walk's pass rule
  and the room of the item queue and waiting records
  (`runs/mutant_survivors.rst`, section 5).
- `make signoff` from an empty build needs 4 to 5 h or more (4 h 02 min
  in the release run, 4 h 52 min in the run of 7751ef4; the run of
  3ee7a5d took 1 h 10 min for global placement alone), and ends with
  make's error status while sign-off does not pass. `make -n signoff` is
  not a dry run: its recipe holds `$(MAKE)`, so make starts the flow and
  sign-off for real. A make option such as `-o` on the command line does
  not reach the make that builds the repair variant.
- An RTL file saved in the checkout while the flow runs makes the next
  flow step synthesize again, so whole runs go on in a separate checkout
  of their commit (`runs/closure.rst`, section 1).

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
| `make eco` | `make finish`, then the post-route repair of the finished database in three rounds, the last of which also narrows the `clk_px` register skew, with its final report and GDS in the flow variant `eco` |
| `make signoff` | `make eco`, then `signoff run signoff/dsu.toml --record` on the `eco` variant beside the project's own checks |
| `make handoff` | Hand-off views of the repaired block (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, stand-alone SDC per mode) in `build/handoff`, each read back once, with a manifest; run by `make signoff` after sign-off |
| `make checks` | The project's own checks: scan shift through every chain, four-state reset runs on RTL and final netlist, clock skew and insertion delay, RC correlation, stage margins, SRAM input transition |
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
