# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. The first full pass of `make signoff`, from
a clean checkout of commit 006c9e6, reached detailed routing and was
stopped there with 1,073 routing violations left after nine passes
(`runs/first_pass.rst`). No GDS, extraction or `signoff run` of the
routed block exists yet. Every miss stands in `signoff/pending` with its
figure.

![Placed DSU](runs/images/placed.png)

Detailed placement of DE_FRAC_BITS 8 (RTL of commit 0ebaf14): cell density
in grey, SRAM macros in blue, ports in red. North row, west to east: scan
colour table, gap, blob records; south row: reference colour table, gap,
line buffer and the third record macro. The picture is drawn by
`scripts/layout_image.py` from the placed DEF. `scripts/routed_image.py`
draws the routed block from its GDS once a pass reaches it.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 3abd62d (CI) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -1.78 ns (TNS -211.9 ns, 342 endpoints) at global route, flow estimate, no repair after the tree's hook | first full pass, commit 006c9e6 |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | +0.121 ns at global route, ss | first full pass |
| Cells | at most 114,000 synthesized (1.5 x 76,000) | 98,499 | first full pass, synthesis |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,574 x 1,784 um core, 46.1%; 50.5% after the tree | first full pass |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI at commit 3abd62d |
| Routing | no overflow, no DRC violation | global route: no overflow; detailed route: 1,073 violations after 9 passes, unfinished | first full pass |
| Antennas | no violation | 784 nets at global route; 7 after the new hook's repair on a copy | first full pass and its trial |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | sign-off function checks, commit efac91f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; the four survivors change no output (`runs/mutant_survivors.rst`) | sign-off function checks, commit efac91f |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | 0.643 ns and 4.19 ns on the first tree (flow estimate) | clock tree trials |
| Static IR drop | at most 3% per rail | not measured yet | |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | not run: no routed database | |

## RTL freeze

The RTL is frozen at commit 0ebaf14, with `DE_FRAC_BITS` at 8. Its
synthesized netlist has 98,499 cells (16,584 flip-flops) and 2,938,091 um2
of area, of which 1,994,837 um2 are the eight macros. At 46% starting
utilization this gives a core of 3,574.20 x 1,784.32 um at (10.12, 10.88).
From the freeze on, every RTL change names the report, review finding or
failing test that calls for it, in its commit and in the run record that
follows it (specification, section 11).

## Status

Closed: the specification, interface and review table; the bit-accurate
reference model; the whole RTL at full size with all eight macros; the
self-checking testbench (ten runs) with coverage and mutants above their
bars; the unit tests; constraints for the modes `func` and `shift`; the
technology set-up with its view checks; synthesis, floorplan, power grid,
scan insertion and stitching of eight chains, placement and the clock
trees; the project's own check scripts (scan shift, four-state reset run,
clock report, RC correlation, stage margins), each with a planted fault
in the sign-off configuration, though the clock, RC and stage-margin
faults and those checks wait for a final database; and CI,
which passed on a clean checkout of commit 3abd62d.

Open, each listed in `signoff/pending` with its figure:
- Detailed routing of the first pass did not end. Its last violations lie
  in one dense cluster of the delta E pipeline near (1,450, 625) um, which
  global routing does not show as overflow.
- No GDS, extraction, `signoff run` of the routed block or own check on
  it exists yet, so every layout, deck, power and routed timing check is
  open, and `runs/signoff.csv` is not written.
- Setup misses by 1.78 ns at global route, in the labeler's
  lookup-to-compare path first. Commit e0afd72, the first RTL change after
  the freeze, shortens that path by about 2 ns at unit level. Nothing
  repairs timing, slew or capacitance after the tree's hook yet, which
  leaves 1,231 slew and 62 capacitance misses at global route.
- Antenna repair runs in a global-route hook from commit 3abd62d on. Its
  trial on the first pass's global routes has not been taken through
  detailed routing.
- Clock skew between `clk_px` registers is about twice its 0.30 ns
  target at ss on every tree built so far.
- The labeler model is exact only while the record FIFO never looks full.
  Under back-pressure the bench accepts the outcomes the model brackets.
- The whole of `make signoff` takes longer than one working block of six
  hours on this machine (global placement 82 minutes, detailed routing
  over 150), so a pass must be resumed from its saved stages.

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
