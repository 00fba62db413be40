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
signed-off run is `make signoff` of commit 4915552, whose repaired block
took the dummy load stage of commit 2d23ed0 before its final report,
sign-off, project checks and hand-off views (`runs/closure9.rst`). Over
the run of c3e3e94 repaired at cea4d62 (`runs/closure8.rst`), that run
maps four of the delta E unit's table terms with the sized synthesis
script, times signal wire at 1.13 times the layer mix, and groups the
registers below a clock gate within 100 um in both directions at the tree
step. It routed with no global-route overflow and no detailed-route
violation in the base run and in each repair round. Commits ac797e7 (the
strip step removes the dummy loads of a leaf that it empties) and e049146
(signal wire at 1.16 times the layer mix) came after it and are in no
finished layout yet.

Sign-off of the repaired block ended SIGNOFF OPEN, with 28 checks passed
and electrical and faults open, each only on items under a pending row,
so the block is not signed off. The checks passed include setup and hold
at every corner in both modes (worst setup +0.008 ns at ss, worst hold
+0.146 ns at ff), the register clock edge at tt, DRC, LVS, antenna,
routing, IR drop at the block's 0.5% share, equivalence, gate-level
simulation, the bench and capacitance at every corner. Electrical is
open on 55 slew pins at ss, up to 1.166 ns, on six nets of
`u_tetra_scan` loaded with antenna diodes. The project's checks read
0.329 ns of `clk_px` register skew with 3.950 ns of insertion, 204 of
500 paths outside the RC bounds and 1 of 466 SRAM inputs over 0.5 ns at
ss. The figures in the table below come from this run unless a row names
another. Mutant 100 stays undecided (`runs/mutant_survivors.rst`).

![Routed DSU](runs/images/routed.png)

GDS of the repaired block of the run of 4915552 (`runs/closure9.rst`),
drawn by `scripts/routed_image.py`: eight SRAM macros in two rows, the
logic in the middle band.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload` in the sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | met, worst +0.008 ns (`u_blob_store/hit_history2` to `acc_sum[14]`); no delta E table path among the worst | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | met at every corner in both modes (worst +0.146 ns at ff) | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 120,459 synthesized with the sized mapping of e642b7a and four table terms on it (4915552), 114,730 of them buffers and ties aside (sign-off's count); 16,475 flip-flops | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Die area | at most 6,500,000 um2 | 6,481,867 um2 (die 3,590.54 x 1,805.27 um, fixed in the flow) | sign-off of the run of 4915552 (`runs/closure9.rst`), goals |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,570.06 x 1,784.32 um core, 46.9% from the synthesized netlist of 4915552 | floorplan check in CI on a clean checkout of 4915552 |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI on a clean checkout of 624e893 |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: no overflow; detailed route: no violation, also after each repair round; DRC clean; LVS clean | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Antennas | no violation | none | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Coverage | 90% of lines and branches | 95.5% lines, 94.5% branches | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; of the four survivors of the release run three are proven equivalent and one is undecided (`runs/mutant_survivors.rst`) | sign-off of the run of 4915552 (`runs/closure9.rst`); release run |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 0.329 ns (3.621 to 3.950 ns) and 3.950 ns (0.335 and 3.938 ns before repair), macros within 0.240 ns of the register mean; `clk_rec` 0.047 ns | `make checks` on the repaired block of the run of 4915552 (`runs/closure9.rst`) |
| Static IR drop | at most 0.5% per rail, the block's share of the 3% from the chip's supply (integration datasheet, section 4.2) | VSS 0.246%, VDD 0.185% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | sign-off of the run of 4915552 (`runs/closure9.rst`) |
| SRAM input transition | 0.5 ns at every corner, the limit the flow repairs to | 1 of 466 pins over at ss after repair, `u_table_ref_0/u_macro/addr1[1]` 0.552 ns (48 before repair); none at tt and ff | `sram-pin-slew` on the repaired and the unrepaired block of the run of 4915552 (`runs/closure9.rst`) |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 204 of 500 paths outside the bounds (repair of d527269 104); stage margins pass (routed +0.009 ns) | `make checks` on the repaired block of the run of 4915552 (`runs/closure9.rst`) |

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
116,995 cells. Commit 4915552 maps four of its twelve table terms with
that script too, which gives 120,161 cells.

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
rounds; setup and hold at every corner in both modes, the register clock
edge at tt, antennas, DRC, LVS, IR drop, capacitance, equivalence and
gate-level simulation, and `clk_px` insertion within 4.0 ns, on the
repaired block of the run of 4915552; the hand-off
views (`make handoff`, run after sign-off by `make signoff`, each view
read back once); the integration notes; the project's own check scripts;
and CI, which passed on clean checkouts of commits a8782e3 (1,171 s),
db814e1 (1,196 s), 96185b9 (1,246 s), 9b212b3 (1,133 s), 4b5ccf8
(1,250 s), 16936dd (1,127 s), c3e3e94 (1,183 s), fd5717d (1,528 s),
4915552 (649 s) and e049146 (626 s).
The commits after e049146 change only documents, the routed picture and
`runs/signoff.csv`.

Open. Sign-off's own items are listed in `signoff/pending`, one row for
each failing item with its figure, and the project's own checks under
keys of their own (`runs/closure9.rst`, sections 6 and 7):
- Slew (`electrical:slew/func/ss_100C_1v60` and the same item in
  `shift`): 55 pins over 1 ns at ss, worst 1.166 ns, on six nets of
  `u_tetra_scan` that carry antenna diodes of the global route's repair
  (46 of the pins are diodes); none at tt and ff, and no capacitance pin
  over at any corner (finding Z2). The repair of d527269 left 67 pins.
- Clock skew (`clock_report`): `clk_px` register skew 0.329 ns at ss
  against 0.30, with insertion 3.950 ns within 4.0 (finding Z3). The
  last repair round took the spread from 0.342 to 0.332 ns on its own
  extraction and stopped where a smaller leaf would take a register clock
  edge past 0.20 ns.
- RC correlation (`rc_correlation`): 204 of 500 paths outside the bounds,
  against 104 in the repair of d527269, so past the figure listed before.
  142 of them are labeler paths from `operation_in_current` to the
  enables of the waiting entries, whose delay the estimate reads 3.2%
  low, just past the 3% bound. On the same routed block the estimate
  with the signal wire factor of e049146 (1.16) puts 31 of the 500
  outside, and 73 on the unrepaired block (`runs/closure9.rst`, section
  9); a layout built with it has not run.
- SRAM input transition: sign-off holds the address and mask pins only to
  the SDC's design-wide 1.0 ns, because OpenSTA rejects
  `set_max_transition` on a pin, an instance or a Liberty cell (STA-0100,
  tried again with sign-off 1.6d and OpenSTA 3.1.0). The project's check
  `sram-pin-slew` holds every SRAM input to 0.5 ns at each corner in its
  place, under a pending row whose reason starts with `tool:`. It was seen
  to fail on the synthesized netlist (72 of 466 pins over at ss), and
  finds 1 pin over at ss on this repaired block
  (`u_table_ref_0/u_macro/addr1[1]`, 0.552 ns).
- The faults `clock_off_tree` and `rc_estimate` can only be shown once
  the clock report and RC correlation pass on the design.
- Mutant 100 is undecided: its proof rests on the labeler's label order,
  whose lemma proves three of its four step groups, while the label terms
  give no verdict within 900 s and the lemma assumes the walk's pass rule
  and the room of the item queue and waiting records
  (`runs/mutant_survivors.rst`, section 5).
- The stage `route_eco_dummies.tcl` (2d23ed0) removes the dummy load that
  the tree step of 4915552 left without a driver; commit ac797e7 keeps the
  strip step from leaving one, and a layout with it has not run.
- `make signoff` from an empty build took 3 h 00 min to the repaired block
  and 41 min of sign-off in the run of 4915552 (4 h 02 min in all in the
  release run, 4 h 52 min in the run of 7751ef4), and ends with make's
  error status while sign-off does not pass. `make -n signoff` is not a
  dry run: its recipe holds `$(MAKE)`, so make starts the flow and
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
