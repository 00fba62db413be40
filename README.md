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
routing no violation. The table below gives that run's figures where no
later run replaced them.

A later whole run (`runs/closure2.rst`), one `make signoff` from a clean
checkout of commit 45e247e, measured that commit's RTL change with the
release flow: SIGNOFF FAIL, 23 passed, with setup at -3.251 ns after the
post-route repair's whole reroute lengthened labeler nets.

A whole run of commit 7ba1a42 (`runs/closure3.rst`) gave SIGNOFF OPEN
with setup at -0.590 ns, after its global route had fallen to -10.79 ns
round a congested labeler hot spot and its post-route repair had routed
every net again.

The latest whole run (`runs/closure4.rst`) is one `make signoff` from a
clean checkout of commit 7751ef4 into an empty build folder, in 4 h 52
min. It is the first whole run of the labeler spreading
(`runs/labeler_spread.rst`) and of the post-route repair that routes only
the changed nets, in two rounds (`runs/eco_changed.rst`). Global route
read -1.59 ns with no overflow, and setup at ss after repair reached
-0.281 ns on 15 endpoints, the best of any whole run, now led by the
delta E unit's T-weight table rather than the labeler. Sign-off's verdict
was SIGNOFF FAIL (not signed off): 25 checks passed, among them DRC, LVS,
equivalence, routing, IR drop, power, crossings, gate-level simulation,
bench, coverage, mutants and goals. The one failure is a stale pending
row: clock slew at tt, held open with 13 pins in the run of 7ba1a42, had
no pin over 150 ps, and sign-off asks for the row's removal, which
followed. Antenna (2 nets), setup, slew and capacitance (184 slew pins
at ss) and two planted faults stayed open under their pending rows. Of
the project's own checks scan shift, the four-state runs and the stage
margins passed; the clock report (skew 0.495 ns, insertion 4.075 ns) and
RC correlation (155 of 500) failed. The figures in the table below name
their run; `runs/signoff.csv` holds the figures that sign-off wrote in
the run of 7751ef4.

The runs that followed (`runs/closure5.rst`) are not one `make signoff`.
They join, in one build folder, the base stages of a clean checkout of
commit 6042b10, which holds the read data strip tree
(`runs/clock_strips.rst`), and `make eco` from a clean checkout of commit
d527269 (branch `eco-c998146`), which holds the repair fixes of
`runs/eco_detours.rst`: changed nets routed without the layer
adjustments, a narrower rule for which nets count as changed, tie cells
moved beside their SRAM pins, and two antenna rounds. The final report
before repair read -0.60 ns (-1.41 ns in the run of 7751ef4). The
repair's two rounds ended at -0.160 ns on its own extraction, with 68
slew pins, no capacitance pin and no antenna net. Sign-off then ran on
that repaired block for a subset of its checks only (`signoff run
--only`, without DRC, the RTL check, the bench, coverage, mutants and
faults). Its verdict was SIGNOFF FAIL (not signed off): 18 checks
passed, among them LVS, equivalence, routing, clocks, IR drop and
gate-level simulation. Setup at ss read -0.160 ns on 15 endpoints (0.760
ns in all), hold +0.140 ns, and slew 67 pins at ss (worst the port
`scan_out[6]`, 2.447 ns), with one capacitance pin 0.01 fF over. No net
breaks an antenna rule, so the antenna pending row went stale and was
removed; goals failed only because the bench was left out. The clock
report read 0.392 ns of skew and 4.069 ns of insertion, and RC
correlation 104 of 500 paths.

Two changes came after those runs and are in no run yet: the clock depth
change (`runs/clock_depth.rst`: strip feeds on buffers of their own and
the trunk root moved toward the port buffer, which bring the tree step's
latest register from 4.015 to 3.807 ns on the placement of 7751ef4) and
the global-route estimate's layer capacitance fitted to extraction
(`runs/rc_estimate.rst`). Mutant 100 stays undecided
(`runs/mutant_survivors.rst`).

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
| Static IR drop | at most 3% per rail | VSS 0.246%, VDD 0.185% (an estimate, since SRAM power is what their Liberty and the added 8 mW each give) | release run, `eco` variant |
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
reference model, now exact under back-pressure, so that the testbench
checks every record beat against one value; the whole RTL at full size
with all eight macros; the self-checking testbench (eleven runs) with
coverage and mutants above their bars, and formal proofs for three of the
four surviving mutants; the unit tests; constraints for the modes `func`
and `shift`; the technology set-up with its view checks; synthesis,
floorplan, power grid, scan insertion and stitching of eight chains,
placement with the labeler spreading, the clock trees, global and detailed
routing with no overflow and no violation, DRC with no marker, clock slew
at tt and the stage margins (run of 7751ef4), fill and GDS; the
post-route repair, which routes only the changed nets, in two rounds; the
hand-off views (`make handoff`, run after sign-off by `make signoff`,
each view read back once); the integration notes; the project's own check
scripts; the cause of the repair's detours of changed nets, read and
fixed (`runs/eco_detours.rst`); and CI, which passed on clean checkouts
of commit c998146 (1,034 s), 314b5f9 (671 s) and 178a03b (560 s); the
commit after 178a03b changes only this README.

Open, each listed in `signoff/pending` with its figures from the last
whole run (7751ef4) and from the partial sign-off of the repair of
d527269:
- Setup at ss: -0.160 ns on 15 endpoints in the partial sign-off,
  led by the delta E unit's T-weight table and stage 19 (-0.281 ns in
  the run of 7751ef4). The repair's estimate reaches about -0.08 ns, and
  its route still loses part of that.
- Slew and capacitance: 67 slew pins and 1 capacitance pin at ss (184
  and 7 in the run of 7751ef4). The worst is `scan_out[6]`, whose scan
  output buffer sits by its chain end 2.95 mm from its port.
- Antennas: none in the partial sign-off; to be confirmed by a whole
  run.
- Clock: `clk_px` register skew 0.392 ns at ss against 0.30 and
  insertion 4.069 ns against 4.0, with the read data strips. The clock
  depth change (`runs/clock_depth.rst`) reads 3.807 ns at the tree step
  and awaits a whole run.
- RC correlation: 104 of 500 paths outside the bounds (155 in the run of
  7751ef4). The repair's detours are fixed; the rest is the estimate's
  single capacitance per micron, for which OpenROAD offers no
  density-aware form (`runs/rc_estimate.rst`).
- The clock and RC-correlation faults can only be shown once those checks
  pass on the design.
- Mutant 100 is undecided: its proof rests on the labeler's label order,
  whose lemma now proves three of its four step groups, while the label
  terms give no verdict within 900 s and the lemma assumes the walk's
  pass rule and the room of the item queue and waiting records
  (`runs/mutant_survivors.rst`, section 5).
- `make signoff` from an empty build needs 4 to 5 h on this machine
  (4 h 02 min in the release run, 4 h 52 min in the run of 7751ef4 beside trials), and
  ends with make's error status while sign-off does not pass.
  `make -n signoff` is not a dry run: its recipe holds `$(MAKE)`, so make
  starts the flow and sign-off for real.
- An RTL file saved in the checkout while the flow runs makes the next
  flow step synthesize again; whole runs go on in a separate checkout of
  their commit for that reason (`runs/closure.rst`, section 1).

The whole-run figures above come from commit 7751ef4, and the partial
ones from the base stages of 6042b10 with the repair of d527269. Later
commits on main add the clock depth change, the global-route estimate,
the repair fixes and records.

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
