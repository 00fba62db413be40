# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

![Placed DSU](runs/images/placed.png)

Detailed placement of DE_FRAC_BITS 8 (RTL of commit 0ebaf14): cell density
in grey, SRAM macros in blue, ports in red. North row, west to east: scan
colour table, gap, blob records; south row: reference colour table, gap,
line buffer and the third record macro. The picture is drawn by
`scripts/layout_image.py` from the placed DEF.

## Targets and measured results

The table gives the specification's targets against the figures measured so
far. Each figure names the run that made it; the runs are recorded in
`runs/`. Figures at the slow corner rest on the kit's typical-only SRAM view
derated by 10%, so those touching the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 61e7cee |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| Placed `clk_px` WNS at ss, 5% OCV, 0.4 ns uncertainty | no worse than -0.6 ns (trial netlist) | -0.510 ns (TNS -11.99 ns, 33 endpoints), before setup repair | F8 placement, commit 0ebaf14 |
| `clk_rec` at ss | 20 ns | met | F8 placement |
| Hold at ss | no negative slack | +0.58 ns | F8 placement |
| Cells | about 38,000 (planned); at most 114,000 synthesized (1.5 x 76,000) | 98,499 at DE_FRAC_BITS 8 | `mixed8` synthesis, commit d5d1dc3 |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,574 x 1,784 um core, 46.1% | F8 placement, floorplan check |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py` on the F8 placement |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | sign-off function checks, commit 61e7cee |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off function checks, commit 61e7cee |
| Static IR drop | at most 3% per rail | not measured yet | |
| RC correlation, stage margins, skew | see the specification | not measured yet: no routed run | |

## Status

The design is not signed off. Closed so far: the specification, interface
and review table; the bit-accurate reference model; the whole RTL at full
size with all eight macros; the self-checking testbench (ten runs, about
13 s together) with coverage and mutants above their bars; the unit tests;
constraints for the modes `func` and `shift`; the technology set-up with its
view checks; synthesis, floorplan, power grid, scan insertion and stitching,
and placement; and CI, which passed on a clean checkout in 14.8 minutes at
commit 7fc3535.

Open, each listed in `signoff/pending` with its figure:
- The cell count is 2.6 times the planned 38,000. The delta E pipeline
  (48,956 cells) and the labeler (33,371) are the two large units
  (`runs/synthesis_mapping.rst`).
- Placed `clk_px` timing misses by 0.510 ns before any setup repair, in the
  labeler's lookup-to-loser path, the CORDIC hue adder and the tolerance
  stage (`runs/placed_timing.rst`).
- A trial global route overflowed 114 over the delta E T-weight table.
- Clock trees, routing, antenna repair, GDS, extraction and the whole
  `signoff run` have not been run, so none of the layout, deck, power or
  routed timing checks has a result yet. The project's clock, RC
  correlation and stage-margin scripts wait for those databases.
- The labeler model is exact only while the record FIFO never looks full;
  under back-pressure the bench accepts the outcomes the model brackets.

## Build and test

The project needs these tools of the `chip` machine image, which it uses
where they lie: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in
`$PDK_ROOT`, Verilator, Icarus Verilog and Python 3.11. `.ci/run` installs
the Debian packages it needs on top.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis and global placement with the stage gate, `signoff run --early` on the placed database, and the floorplan check |
| `make setup` | Run-time kit views in `build/kit` and their checks |
| `make synth`, `make floorplan`, `make place` | The flow through global placement, one database a stage |
| `make placed-timing` | Repair, legalisation and the slow-corner timing report |
| `make signoff` | The whole flow to GDS, then `signoff run` (the later stages are not yet run at this size) |
| `make -f flow/checks.mk checks` | The project's own checks: scan shift through every chain, four-state reset run, clock skew and insertion delay, RC correlation, stage margins |
| `python3 tests/cases/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 tests/unit/<unit>/run*.py` | Unit tests against the model |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/` | Bit-accurate reference model and a floating-point CIEDE2000 |
| `tb/`, `tests/cases/` | Top-level testbench and its generated case files |
| `tests/unit/` | Unit tests of each unit against the model |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/lib/`, `flow/dsu/` | Flow library and the block's setup, floorplan, grid, clock and ECO files |
| `scripts/` | The project's own checks: floorplan, scan shift, four-state reset run, clock skew, RC correlation, stage margins |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, unit chapters, review findings, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
