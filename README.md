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

The RTL now takes a negative sum of squares as zero in stage 26 of the
delta E unit (commit 2e64782, `runs/negative_sum.rst`). No layout of that
RTL has been signed off yet. A whole `make signoff` of commit 3ee7a5d,
the first with that RTL, with the clock depth change
(`runs/clock_depth.rst`) and the fitted global-route estimate
(`runs/rc_estimate.rst`), ran in a checkout of its own and was stopped
at the session limit in the first round of the post-route repair. Its
base stages reached a detailed route with no violation, and sign-off of
that unrepaired block (SIGNOFF FAIL, 26 passed) passed the bench, gate-level simulation, equivalence, DRC, LVS,
routing, hold at every corner and IR drop at the block's 0.5% share, with setup
at ss -5.995 ns and the antenna, slew and capacitance failures that the
repair is there to mend (`runs/closure6.rst`). Its first repair
round had stopped on GRT-0183 in the antenna repair, which the repair now
avoids by taking off the tree's wire rules (commit 96185b9); the round
then went on from its saved input, passed its antenna repair and
detailed route, and was still running at the stop.

The figures in the table below therefore come from the RTL before
2e64782, except where a row names the run of 3ee7a5d. The latest whole run is that of commit 7751ef4
(`runs/closure4.rst`): one `make signoff` from a clean checkout in 4 h 52
min, SIGNOFF FAIL on a stale pending row alone, 25 checks passed,
setup at ss -0.281 ns on 15 endpoints. The latest figures come from the
runs of `runs/closure5.rst`, which are not one `make signoff`: the base
stages of a clean checkout of commit 6042b10 and `make eco` from a clean
checkout of commit d527269, on which sign-off ran with `--only` (no DRC,
RTL check, bench, coverage, mutants or faults). Its verdict was SIGNOFF
FAIL with 18 checks passed, among them LVS, equivalence, routing, clocks,
IR drop and gate-level simulation: setup at ss -0.160 ns on 15 endpoints,
hold +0.140 ns, 67 slew pins at ss (worst the port `scan_out[6]`, 2.447
ns) and one capacitance pin 0.01 fF over. The clock report read 0.392 ns
of skew and 4.069 ns of insertion, and RC correlation 104 of 500 paths.
Mutant 100 stays undecided (`runs/mutant_survivors.rst`).

![Routed DSU](runs/images/routed.png)

GDS of the repaired block from the repair of d527269 on the base stages of
6042b10 (`runs/closure5.rst`), drawn by
`scripts/routed_image.py`: eight SRAM macros in two rows, the logic in the
middle band.

## Targets and measured results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it. Figures at the slow corner
rest on the kit's typical-only SRAM view derated by 10%, so those touching
the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per `clk_px` cycle (1,000 per kcycle) | 1,000 per kcycle | bench `workload`, commit 3abd62d (CI) |
| Pixel-in to score-out latency | at most 40 cycles | 38 cycles at every DE_FRAC_BITS | bench `workload`; delta E unit test at 8, 10, 12 |
| `clk_px` setup at ss, 5% OCV, 0.4 ns uncertainty | no negative slack after extraction | -0.160 ns (15 of 40,961 endpoints, 0.760 ns in all), led by the delta E unit's T-weight table; run of 7751ef4 -0.281 ns, release run -0.758 ns | partial sign-off of the repair of d527269 (`runs/closure5.rst`) |
| `clk_rec` at ss | 20 ns | met at placement | F8 placement |
| Hold | no negative slack | met at every corner in both modes (worst +0.140 ns) | partial sign-off of the repair of d527269 |
| Cells | at most 198,000 synthesized (twice the planned 99,000) | 101,395 (sign-off's count of the netlist of 45e247e; the flow's own synthesis report gives 101,097 cells, 16,475 flip-flops) | run of 7751ef4 |
| Die area | at most 6,500,000 um2 | 6,481,867 um2 (die 3,590.54 x 1,805.27 um, fixed in the flow) | run of 7751ef4, goals |
| Macro area | at least 1,994,000 um2 | 1,994,837 um2 (eight macros) | floorplan |
| Outline | 2:1, 46% starting utilization | 3,570.06 x 1,784.32 um core, 46% | release run, floorplan |
| Pin sides, macro rows, channels, strips, chains, layers | plan | all 8 floorplan checks pass | `scripts/check_floorplan.py`, CI on a clean checkout of 624e893 |
| Routing, DRC, LVS | no overflow, no DRC or LVS error | global route: no overflow; detailed route: no violation, also after each repair round; DRC clean; LVS clean (release run: one ct.2 marker, removed by the cell cuts) | run of 7751ef4, `eco` variant |
| Antennas | no violation | none; 2 nets in the run of 7751ef4 | partial sign-off of the repair of d527269 |
| Coverage | 90% of lines and branches | 95.5% lines, 94.4% branches | release run |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20; of the four survivors three are proven equivalent and one is undecided (`runs/mutant_survivors.rst`) | release run |
| Clock skew at ss | 0.30 ns between registers, 4.0 ns insertion | `clk_px` 0.392 ns and 4.069 ns, macros 3.899 ns; `clk_rec` 0.042 ns; run of 7751ef4 0.495 and 4.075 ns | `make checks` on the repair of d527269 |
| Static IR drop | at most 0.5% per rail, the block's share of the 3% from the chip's supply (integration datasheet, section 4.2) | VSS 0.25%, VDD 0.19% on the unrepaired block of 3ee7a5d (release run: VSS 0.246%, VDD 0.185%; an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | sign-off of the unrepaired block of 3ee7a5d; release run, `eco` variant |
| SRAM input transition | 0.5 ns at every corner, the limit the flow repairs to | 50 of 466 pins over at ss before repair, worst `u_table_ref_1/u_macro/addr0[4]` 0.768 ns; none at tt and ff | `sram-pin-slew` on the unrepaired block of 3ee7a5d |
| RC correlation, stage margins | 10% capacitance and 3% delay on 500 paths; margin table | RC correlation fails: 104 of 500 paths outside the bounds (run of 7751ef4 155, release run 91); stage margins pass (routed -0.160 ns) | `make checks` on the repair of d527269 |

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
(delta E chapter, section 3).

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
routing with no overflow and no violation, DRC with no marker, clock slew
at tt and the stage margins (run of 7751ef4), fill and GDS; the
post-route repair, which routes only the changed nets, in two rounds; the
hand-off views (`make handoff`, run after sign-off by `make signoff`,
each view read back once); the integration notes; the project's own check
scripts; and CI, which passed on clean checkouts of commits a8782e3
(1,171 s), db814e1 (1,196 s) and 96185b9 (1,246 s). The commits after
96185b9 change only documents and run records.

Open. Sign-off's own items are listed in `signoff/pending`, one row for
each failing item with its figure, and the project's own checks under
keys of their own:
- No layout of the current RTL is signed off. The whole run of 3ee7a5d
  was stopped at the session limit in its first repair round
  (`runs/closure6.rst`). Its base stages give setup at ss of -5.995 ns
  before repair, led by one labeler `a31oi_1` that drives 0.24 pF, and
  the first round's repair reached only -2.126 ns on its own estimate,
  led by the delta E unit's `stage16_mean_base`, against -0.08 ns in the
  runs of `runs/closure5.rst`. Neither cause has been read yet.
- The repair's fix for GRT-0183 (the tree's wire rules taken off) has
  passed the antenna repair of one round only.
- Setup at ss (`slack:setup/func/ss_100C_1v60`): -0.160 ns on 15
  endpoints in the partial sign-off of `runs/closure5.rst`, led by the
  delta E unit's T-weight table and stage 19 (-0.281 ns in the run of
  7751ef4).
- Slew at ss, tt and ff and capacitance at ss (`electrical`): 67, 1 and 1
  slew pins and 1 capacitance pin in the partial sign-off. The worst is
  `scan_out[6]`, whose scan output buffer sits by its chain end 2.95 mm
  from its port.
- SRAM input transition: sign-off holds the address and mask pins only to
  the SDC's design-wide 1.0 ns, because OpenSTA rejects
  `set_max_transition` on a pin (STA-0100). The project's check
  `sram-pin-slew` holds every SRAM input to 0.5 ns at each corner in its
  place, under a pending row whose reason starts with `tool:`. It was seen
  to fail on the synthesized netlist (72 of 466 pins over at ss). On the
  unrepaired block of 3ee7a5d it finds 50 pins over at ss, up to 0.768
  ns, and it has not yet run on a repaired block.
- Clock: `clk_px` register skew 0.392 ns at ss against 0.30 and
  insertion 4.069 ns against 4.0 in the partial sign-off. The clock depth
  change (`runs/clock_depth.rst`) is in the run of 3ee7a5d, whose tree
  step read the latest register at 3.737 ns.
- RC correlation: 104 of 500 paths outside the bounds in the partial
  sign-off. The rest is the estimate's single capacitance per micron, for
  which OpenROAD offers no density-aware form (`runs/rc_estimate.rst`).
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
  sign-off for real.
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
| `make eco` | `make finish`, then the post-route repair of the finished database, with its final report and GDS in the flow variant `eco` |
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
