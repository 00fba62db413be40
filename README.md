# DSU: print-defect scoring and extraction unit

The DSU is the print-defect scoring block of a press-side inspection ASIC.
It compares each scanned pixel of a printed sheet with its reference pixel,
scores the difference as CIEDE2000 delta E through two tetrahedral colour
tables, and extracts the pixels over tolerance as blobs, which leave as
three-beat AXI4-Stream records. It is one flat block on sky130hd with eight
kit SRAM macros: the pixel path and labeler on `clk_px` at 80 MHz, records
on `clk_rec` at 50 MHz.

The design is not signed off. The latest whole run is the closure run
(`runs/closure.rst`): one `make signoff` with the labeler's flush loop
restructured (RTL commit 9df99f0), the north macro row's pin edge on the
routing grid, the read data capture registers held at their pins, 20% slew
and capacitance margins, antenna repair at global route and the clock
gates moved onto the register tree. Every result that sign-off judged was
built by the scripts of commit c4f9175 (the clock tree step by those of
795f7e3, the same for that step). Sign-off's verdict was SIGNOFF OPEN (not
signed off): 25 checks passed, among them DRC (236 rules, no marker), LVS,
equivalence, routing, IR drop, power, crossings, gate-level simulation,
bench, coverage, mutants and goals; antenna, slack, clocks, electrical and
faults stayed open. Global routing found no overflow, where the first full
run had 45 to 53, detailed routing ended with no violation, antennas fell
from 280 nets to 13 and `clk_px` register skew at ss from 1.051 to 0.634
ns. Setup at ss got worse, -2.112 ns on 53 endpoints against -0.693 ns:
the labeler no longer fails, but the global router laid the nets of the
delta E unit round busy cells (the global-route stage reads -4.412 ns
against -0.313 ns at the tree step), and with them came 292 slew and 11
capacitance pins over their limits at ss. These figures come from that
run; every miss is in `signoff/pending`. The commits after c4f9175 (listed
under Status) have not yet run in a whole run.

![Routed DSU](runs/images/routed.png)

GDS of the repaired block from the closure run, drawn by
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
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -2.112 ns (53 of 40,911 endpoints, 28.18 ns in all), all in the delta E unit | closure run, `eco` variant |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | met at every corner in both modes (worst +0.131 ns, ff) | closure run, `eco` variant |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 99,887 (16,450 flip-flops) | closure run, synthesis |
| Die area | at most 6,500,000 um2 | 6,481,867 um2 (die 3,590.54 x 1,805.27 um) | closure run, floorplan |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,570.06 x 1,784.32 um core, 46% | closure run, floorplan |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI on a clean checkout of 624e893 |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: no overflow; detailed route: no violation; DRC clean (236 rules); LVS clean | closure run, `eco` variant |
| Antennas | no violation | 13 nets | closure run, `eco` variant |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | closure run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; of the four survivors three are proven equivalent and one is undecided (`runs/mutant_survivors.rst`) | closure run |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 0.634 ns and 4.368 ns, macros 4.329 ns; `clk_rec` 0.029 ns | `make checks` in the closure run, `eco` variant |
| Static IR drop | at most 3% per rail | VSS 0.247%, VDD 0.185% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | closure run, `eco` variant |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 127 of 500 paths outside the bounds; stage margins pass (routed -2.112 ns) | `make checks` in the closure run, `eco` variant |

## RTL freeze

The RTL is frozen at commit 0ebaf14, with `DE_FRAC_BITS` at 8. Its
synthesized netlist has 98,499 cells (16,584 flip-flops) and 2,938,091 um2
of area, of which 1,994,837 um2 are the eight macros. At 46% starting
utilization this gives a core of 3,574.20 x 1,784.32 um at (10.12, 10.88).
From the freeze on, every RTL change names the report, review finding or
failing test that calls for it, in its commit and in the run record that
follows it (specification, section 11).

Two changes have followed. Commit e0afd72 moves the labeler's group
select into the first lookup stage, called for by the first pass's worst
path (`runs/first_pass.rst`). Commit 9df99f0 registers the labeler's flush
set with the found label already cleared, called for by the full sign-off
run, whose 25 failing endpoints were all that loop
(`runs/full_signoff.rst`); it is proven cycle-equivalent at the ports
(`tests/formal/labeler_flush`). With both the netlist has 99,887 cells
(16,450 flip-flops), and the core is 3,570.06 x 1,784.32 um.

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
and no violation, fill and GDS; the post-route repair; the hand-off views
(`make handoff`, run after sign-off by `make signoff`, each view read back
once); the integration notes; the project's own check scripts; and CI,
which passed on a clean checkout of commit 624e893 (609 s).

Open, each listed in `signoff/pending` with its figure from the closure
run:
- Setup at ss: -2.112 ns on 53 endpoints, all in the delta E unit (CORDIC,
  sine and weighting tables). The tree step read -0.313 ns and the global
  route's own parasitics -4.412 ns, so the long nets come from global
  routing, which routed round busy cells rather than overflow. The cause
  has been read from the stage-margin table and the lengths of a few nets,
  not yet from a congestion map of that area. The tolerance unit's stage
  37 (-0.313 ns at the tree step, about 11 ns of logic) needs restructuring
  as well.
- Slew and capacitance: 292 pins over 1 ns at ss (worst 4.461 ns,
  `u_de2000/u_tw`), 11 over capacitance, on the same nets.
- Antennas: 13 nets. The repair's whole reroute repaired none on its
  global route; commit 0c33ce7 does, not yet run.
- Clock: `clk_px` register skew 0.634 ns at ss against 0.30, insertion
  4.368 ns against 4.0, macro insertion 4.329 ns; 24 clock pins over
  150 ps at tt. The gated registers no longer lead the spread; the ungated
  tree itself spreads 3.74 to 4.1 ns at the tree step.
- RC correlation: 127 of 500 paths outside the bounds.
- The clock and RC-correlation faults can only be shown once those checks
  pass on the design.
- The post-route repair routes every net again, where an incremental ECO
  is planned, and its setup gains did not survive routing (-0.196 ns
  before, -2.112 ns after).
- Mutant 100 is undecided: its proof holds only under the labeler's label
  order, which is not proven.
- Not yet in a whole run: commit c4f9175 (late shared gate buffers move up
  a level), 0c33ce7 (antenna repair on the repair's global route), cff0dc9
  (read data regions only in the strips).
- `make signoff` from an empty build needs about 3 h 15 min on this
  machine. `make -n signoff` is not a dry run: its recipe holds `$(MAKE)`,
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
