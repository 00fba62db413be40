# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. The second pass (RTL of commit e0afd72)
routed the block with no violation. Its post-route repair (variant `eco`,
`runs/second_pass.rst`, section 10) now estimates new nets from placement
with the extraction read over it, and took setup at ss from -0.935 to
-0.669 ns (30 endpoints), slew pins from 1,391 to 204, capacitance from 53
to 1 and antenna nets from 751 to 17 (all on SRAM inputs). A partial
`signoff run` of the repaired block passed LVS, IR drop, power, routing,
placement, macros, grid, crossings, corners, parasitics, SDC, constrained
and exceptions. Setup, slew, antennas, `clk_rec` clock slew and skew stay
open; DRC, the faults and the RTL-level checks were not run on it. The
third pass (`runs/third_pass.rst`) has reached global route, and the
inverter trunk (`runs/clock_trial2.rst`) is merged but not yet routed.
`make signoff` has not yet run end to end. These figures stand at the
commit that carries this README, and every miss is in `signoff/pending`.

![Routed DSU](runs/images/routed.png)

GDS of the second pass before the post-route repair (RTL of commit
e0afd72), drawn by `scripts/routed_image.py`: detailed routing ended with
no violation. The logic still fills only the middle band between the
macro rows at a placement density of 0.45.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 3abd62d (CI) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.935 ns (116 of 40,914 endpoints, 22.27 ns in all) before the post-route repair; the repair's own estimate afterwards +0.013 ns, not yet extracted | second pass, `signoff run` on the base variant |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | +0.069 ns, before repair | second pass, `signoff run` on the base variant |
| Cells | at most 114,000 synthesized (1.5 x 76,000) | 99,198 | second pass, synthesis |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,572.36 x 1,784.32 um core, 46% | second pass |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI at commit 3abd62d |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: 50 overflows on the north core edge; detailed route: no violation; DRC 0 of 236 rules; LVS clean (573,926 instances, 108,872 nets) | second pass, `signoff run` on the base variant |
| Antennas | no violation | 751 nets before repair; the repair's first run took them to 18 in two rounds before it stopped at fill | second pass, `signoff run` and `make eco` log |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | sign-off function checks, commit efac91f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; the four survivors change no output (`runs/mutant_survivors.rst`) | sign-off function checks, commit efac91f |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | 0.963 ns and 5.170 ns (`clk_px`), 0.564 ns (`clk_rec`), routed and extracted; the tree step with the inverter trunk reads 0.349 ns and 4.084 ns (0.500 ns and 4.864 ns before), not yet routed | second pass, routed; `runs/clock_trial.rst` |
| Static IR drop | at most 3% per rail | VSS 0.246%, VDD 0.186% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | second pass, `signoff run` on the base variant |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 137 of 500 paths outside with the calibrated signal estimate (208 before), from detoured and isolated nets; stage margins pass | second pass, routed, before repair |

## RTL freeze

The RTL is frozen at commit 0ebaf14, with `DE_FRAC_BITS` at 8. Its
synthesized netlist has 98,499 cells (16,584 flip-flops) and 2,938,091 um2
of area, of which 1,994,837 um2 are the eight macros. At 46% starting
utilization this gives a core of 3,574.20 x 1,784.32 um at (10.12, 10.88).
From the freeze on, every RTL change names the report, review finding or
failing test that calls for it, in its commit and in the run record that
follows it (specification, section 11).

One change has followed: commit e0afd72 moves the labeler's group select
into the first lookup stage, called for by the first pass's worst path
(`runs/first_pass.rst`). With it the netlist has 99,198 cells (16,451
flip-flops), and the core is 3,572.36 x 1,784.32 um.

## Status

Closed: the specification, interface and review table; the bit-accurate
reference model; the whole RTL at full size with all eight macros; the
self-checking testbench (ten runs) with coverage and mutants above their
bars; the unit tests; constraints for the modes `func` and `shift`; the
technology set-up with its view checks; synthesis, floorplan, power grid,
scan insertion and stitching of eight chains, placement and the clock
trees; global and detailed routing, fill and GDS (second pass); a whole
`signoff run` of the second pass's routed block before repair, with DRC,
LVS, IR drop, power, routing, equivalence and crossings passing; the
project's own check scripts (scan shift, four-state reset run, clock
report, RC correlation, stage margins), each run on the second pass's
routed database; and CI, which passed on a clean checkout of commit
a5a1a1b.

Open, each listed in `signoff/pending` with its figure:
- The post-route repair (`make eco`) does not work yet. Its first run
  stopped at its placement check after fill and wrote nothing, so fill now
  runs in a session of its own. Its second run routed cleanly with 18
  antenna nets left, but extracted at -5.661 ns (136 endpoints, 882 slew
  pins), worse than before repair: its new buffers were judged on the
  library's wire load, among them a `buf_1` driving 23 loads at 0.289 pF
  (`runs/second_pass.rst`, section 8). The repaired block has not been
  judged by sign-off, and `make signoff` has not run end to end.
- Before repair, setup misses by 0.935 ns at ss (116 endpoints), with
  1,391 slew and 53 capacitance misses, among them an SRAM output
  (`u_blob_rec_1` `dout1[24]`, 51.69 fF against 27.56 fF).
- Antennas: 751 nets before repair.
- Clock skew at ss is 0.963 ns on the routed block against 0.30 ns, and
  insertion 5.2 ns against 4.0. The tree settings merged from the clock
  trials (`clkbuf_8` leaves, an unbalance ratio of 0.52, buffers ahead of
  early clock gates) read 0.500 ns at the tree step. With the register
  trunk's top levels made inverters, the gate tree's delay buffers
  trimmed and the slowest last-level nets split, the tree step reads
  0.349 ns and 4.084 ns (`runs/clock_trial2.rst`), still over both
  targets, and has not been routed.
- 19 `clk_rec` register clock pins break the 150 ps clock slew at tt (521
  ps), because the reset synchronizer stands 1.2 mm from the other
  `clk_rec` registers. The placement step now moves it into their box
  (`runs/clock_trial.rst`), which no routed pass has taken yet.
- RC correlation fails: with the signal estimate calibrated on the second
  pass, 137 of 500 paths are outside the bounds (208 before). Single nets
  were routed at up to eight times their Steiner length, one of them round
  a blob-record macro on 56 of the paths, and isolated port wires read
  38 to 52% high, a spread that no per-micron wire RC holds
  (`runs/rc_calibration.rst`).
- The clock and RC-correlation faults can only be shown once those checks
  pass on the design. The other seven faults are caught, the stage-margin
  fault since its copy of the project holds the synthesis database.
- The flow settings merged after the second pass (tree settings, reset
  synchronizer placement, calibrated signal estimate) change placement and
  the tree, so the next pass starts again from placement.
- The labeler model is exact only while the record FIFO never looks full.
  Under back-pressure the bench accepts the outcomes the model brackets.
- The whole of `make signoff` takes longer than one working block of six
  hours on this machine (global placement 87 minutes, global routing 20,
  detailed routing 47, the post-route repair about 2.5 hours with its
  antenna rounds, sign-off 98 minutes on eight jobs), so a pass must be
  resumed from its saved stages.
- `make -n signoff` is not a dry run: its recipe holds `$(MAKE)`, so make
  starts the flow and sign-off for real.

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
