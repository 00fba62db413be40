# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. The second pass of `make signoff` (RTL of
commit e0afd72) routed the block with no detailed-routing violation in 42
minutes and wrote its GDS. Its post-route repair was running at the commit
that gives these figures (the README's own commit), so no `signoff run` of a routed
block of the current RTL exists yet (`runs/second_pass.rst`). A routing
trial on the first pass's clock tree, cut short on purpose, was taken
through a whole `signoff run` and the project's own checks
(`runs/routing_trial.rst`), and found the faults that the second pass now
avoids. Every miss stands in `signoff/pending` with its figure.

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
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.933 ns (TNS -21.8 ns, 116 endpoints) routed and extracted with sign-off's rules, before the post-route repair; the repair's own estimate afterwards +0.013 ns | second pass, `make eco` log |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | +0.066 ns at ff, routed and extracted, before repair | second pass, `make eco` log |
| Cells | at most 114,000 synthesized (1.5 x 76,000) | 99,198 | second pass, synthesis |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,572.36 x 1,784.32 um core, 46% | second pass |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI at commit 3abd62d |
| Routing | no overflow, no DRC violation | global route: 50 overflows on the north core edge; detailed route: no violation after 14 passes | second pass |
| Antennas | no violation | 857 nets at global route, left to the post-route repair | second pass |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | sign-off function checks, commit efac91f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; the four survivors change no output (`runs/mutant_survivors.rst`) | sign-off function checks, commit efac91f |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | 0.596 ns and 4.925 ns (`clk_px`), 0.654 ns (`clk_rec`), flow estimate | second pass, clock tree |
| Static IR drop | at most 3% per rail | not measured yet | |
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
trees; global and detailed routing, fill and GDS (second pass); the
post-route repair stage (`make eco`, tried on a dirty trial database and
running on the second pass at the stop); the project's own check scripts
(scan shift, four-state reset run, clock report, RC correlation, stage
margins), each run on the routing trial's routed database and on the
second pass's before its repair; and CI, which passed on a clean checkout
of commit a336c63.

Open, each listed in `signoff/pending` with its figure:
- The second pass's post-route repair had not finished at the stop, so
  no `signoff run` of a routed block of the current RTL exists, and
  `runs/signoff.csv` is not written. Its saved stages let `make signoff` go on from the last one
  finished.
- Setup misses by 0.933 ns (116 endpoints) on the routed, extracted
  database before repair, with 1,388 slew and 53 capacitance misses. The
  repair's own estimate closes them, but its rerouted result has not been
  extracted or judged yet (`runs/second_pass.rst`, `runs/route_eco.rst`).
- Antennas: 857 nets at global route. Repair in the global-route hook
  stopped with GRT-0232 on the second pass's 50 overflows, so it moved to
  the post-route repair, which has not yet run on a finished pass.
- Clock skew is over three times its 0.30 ns target at ss on the routed
  block (0.963 ns), and insertion is 5.2 ns against 4.0. The `clk_rec` reset synchronizer stands
  2 mm from its leaf buffers, which gave 567 ps of clock slew at tt on the
  routing trial.
- RC correlation fails: with the signal estimate calibrated on the second
  pass, 137 of 500 paths are outside the bounds (208 before). Single nets
  were routed at up to eight times their Steiner length, one of them round
  a blob-record macro on 56 of the paths, and isolated port wires read
  38 to 52% high, a spread that no per-micron wire RC holds
  (`runs/rc_calibration.rst`).
- The clock, RC-correlation and stage-margin faults can only be shown once
  those checks pass on the design.
- The labeler model is exact only while the record FIFO never looks full.
  Under back-pressure the bench accepts the outcomes the model brackets.
- The whole of `make signoff` takes longer than one working block of six
  hours on this machine (global placement 87 minutes, global routing 20,
  detailed routing 47, the post-route repair about an hour, sign-off
  about 80 minutes on six jobs), so a pass must be resumed from its saved
  stages.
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
