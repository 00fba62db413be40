# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. `make signoff` has run every stage from an
empty build folder (`runs/full_signoff.rst`): synthesis to GDS with the
third pass's settings (RTL of commit e0afd72), the post-route repair
(variant `eco`), then `signoff run` on the repaired block beside the
project's own checks. It took four invocations: the first two stopped in
the repair and the third in sign-off, each was mended in the flow scripts,
and each later one reused the stages whose inputs had not changed. The
last ran at commit 12ca239, whose scripts built every result it judged.
Sign-off's verdict was SIGNOFF FAIL: 23 checks passed, among them LVS,
equivalence, routing, IR drop, power, crossings, gate-level simulation,
bench, coverage and mutants; antenna, slack, clocks, electrical and faults
stayed open as listed; and drc and goals failed only on their rows of the
pending list, which no longer failed (the DRC deck's 236 rules gave no
marker, and the three goals were met). Those two rows are now removed,
and drc, run again alone against the new list, passed. The routed block misses setup at ss by 0.693 ns on 25
endpoints, has 369 slew and 14 capacitance pins over their limits at ss,
280 antenna nets, 12 clock pins over the 150 ps clock slew at tt, and
`clk_px` register skew of 1.051 ns at ss against 0.30. These figures come
from that run and stand at the commit that carries this README; every miss
is in `signoff/pending`.

![Routed DSU](runs/images/routed.png)

GDS of the repaired block from the end-to-end run, drawn by
`scripts/routed_image.py`: eight SRAM macros in two rows, the logic in the
middle band at a placement density of 0.45. Global routing left 45
overflows, and detailed routing ended with no violation.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 3abd62d (CI) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.693 ns (25 of 40,914 endpoints, 6.173 ns in all) | end-to-end `make signoff`, `eco` variant |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | +0.115 ns (ff, shift), +0.388 ns (ff, func) | end-to-end `make signoff`, `eco` variant |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 99,198 | end-to-end `make signoff`, synthesis |
| Die area | at most 6,500,000 um2 | 6,489,128 um2 (die 3,592.55 x 1,806.28 um) | end-to-end `make signoff`, floorplan |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,572.36 x 1,784.32 um core, 46% | end-to-end `make signoff`, floorplan |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI at commit 3abd62d |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: 45 overflows; detailed route: no violation; DRC clean (236 rules); LVS clean | end-to-end `make signoff`, `eco` variant |
| Antennas | no violation | 280 nets | end-to-end `make signoff`, `eco` variant |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | end-to-end `make signoff` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; the four survivors are those of `runs/mutant_survivors.rst` | end-to-end `make signoff` |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 1.051 ns and 4.667 ns, macros 4.232 ns; `clk_rec` 0.052 ns | `make checks` in the end-to-end run, `eco` variant |
| Static IR drop | at most 3% per rail | VSS 0.246%, VDD 0.186% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | end-to-end `make signoff`, `eco` variant |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 88 of 500 paths outside the bounds; stage margins pass (routed -0.692 ns) | `make checks` in the end-to-end run, `eco` variant |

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
scan insertion and stitching of eight chains, placement, the clock trees
with the inverter trunk, global and detailed routing, fill and GDS; the
post-route repair, which now routes the whole block again after timing
repair; one `make signoff` from an empty build, end to end; the project's
own check scripts (scan shift through every chain, four-state reset runs
on RTL and final netlist, clock report, RC correlation, stage margins),
each run on that run's repaired block; and CI, which passed on a clean
checkout of commit 83acede.

Open, each listed in `signoff/pending` with its figure:
- Setup at ss: -0.693 ns on 25 of 40,914 endpoints, all in the labeler's
  flush and compare label loop (`u_labeler/flush_label[3]` to
  `flush_label[1]`). The repair's own estimate read -0.378 ns before the
  block was routed again, so its gain does not survive routing.
- Slew and capacitance: 369 pins over the 1 ns transition at ss (worst
  2.499 ns in the labeler), 14 over capacitance, among them an SRAM output
  (`u_table_scan_0` `dout1[6]`, 65.89 fF against 27.56 fF).
- Antennas: 280 nets. The repair's antenna round stopped with DRT-0352
  (congested guides) after `repair_antennas`, and the route saved before
  it stands. The cause has not been found.
- Clock: `clk_px` register skew at ss 1.051 ns against 0.30 ns, insertion
  4.667 ns against 4.0 ns, macro insertion 4.232 ns; 12 clock pins over the
  150 ps clock slew at tt. 95% of the registers arrive within 3.8 to
  4.2 ns; the latest 320 (4.666 ns) sit behind the `sdlclkp_1` clock gate
  of `u_tolerance`, and the earliest is one register clocked straight from
  a trunk buffer (`runs/full_signoff.rst`, section 6).
- RC correlation fails: 88 of 500 paths outside the bounds (81 on wire
  capacitance, worst 41.0%; 59 on delay, worst 19.8%).
- The clock and RC-correlation faults can only be shown once those checks
  pass on the design.
- The clock trunk names each twin leaf buffer's net after the buffer, which
  the written Verilog can't hold (Yosys: "Cannot add cell"). The repair's
  fill session renames such nets, so the repaired block is read; the base
  variant's netlist still has the clash.
- The labeler model is exact only while the record FIFO never looks full.
  Under back-pressure the bench accepts the outcomes the model brackets.
- `make signoff` from an empty build needs about 3 h 15 min on this
  machine (base stages 1 h 25 min; repair, fill, final report and GDS
  about 50 min; sign-off 60 min, of which DRC 36 min), besides the three
  attempts that stopped (`runs/full_signoff.rst`).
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
