# ----------------------------------------------------------------------------
# Makefile
# DSU build, flow, checks and sign-off
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp
PYTHON           ?= python3
OPENROAD         ?= openroad

KIT     := build/kit
WORK    := build/flow
SIGNOFF := build/signoff
VARIANT ?= base
CONFIG  := flow/dsu/config.mk

RESULTS := $(WORK)/results/sky130hd/dsu/$(VARIANT)
REPORTS := $(WORK)/reports/sky130hd/dsu/$(VARIANT)
LOGS    := $(WORK)/logs/sky130hd/dsu/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
       PYTHON=$(PYTHON) $(if $(DE_FRAC_BITS),DE_FRAC_BITS=$(DE_FRAC_BITS)) $(FLOW_ARGS)

KIT_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95

# make and the flow compare dates. Each tracked file takes back the date it
# had when make last saw the same content (flow/lib/restamp.py, record in
# build/), so that a fresh checkout redoes only the stages whose inputs
# changed. It runs once, in the make that the command line started.
ifeq ($(MAKELEVEL),0)
RESTAMP := $(shell $(PYTHON) flow/lib/restamp.py build/restamp.json >&2)
endif

.PHONY: all setup check-lef check-liberty synth check-netlist floorplan place check-place \
        placed-timing cts cts-timing route finish eco ci ci-function ci-early check-floorplan signoff clean

all: place

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

$(KIT)/kit.mk: flow/lib/setup_kit.py
	$(PYTHON) flow/lib/setup_kit.py build $(KIT) $(addprefix --corner ,$(KIT_CORNERS))

setup: $(KIT)/kit.mk
	$(MAKE) --no-print-directory check-lef check-liberty

check-lef:
	$(PYTHON) flow/lib/setup_kit.py check-lef $(KIT)

check-liberty:
	$(PYTHON) flow/lib/setup_kit.py check-liberty $(KIT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The flow tracks its own inputs only, so a change to the synthesis script,
# the block settings or any constraint file starts synthesis afresh. Only
# files count: a fresh checkout dates the constraints folder itself anew,
# which restamp.py does not restore.
synth: setup
	@if [ -f $(RESULTS)/1_2_yosys.v ] && [ -n "$$(find flow/lib/synth.tcl $(CONFIG) constraints -type f -newer $(RESULTS)/1_2_yosys.v)" ]; then \
	  $(ORFS) clean_synth; fi
	$(ORFS) synth
	$(PYTHON) flow/lib/unit_report.py $(REPORTS)/synth_stat.json dsu --out $(REPORTS)/synth_units.txt
	$(MAKE) --no-print-directory check-netlist

check-netlist:
	$(PYTHON) flow/lib/setup_kit.py check-netlist $(KIT) $(RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

floorplan: synth
	$(ORFS) floorplan

# The CI stage ends at global placement.
place: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place

MODE_SDCS := constraints/dsu_func.sdc constraints/dsu_shift.sdc

check-place:
	for sdc in $(MODE_SDCS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_stage.tcl CHECK_DATABASE=3_3_place_gp.odb \
	    CHECK_SDC=$$sdc RUN_LOG_NAME_STEM=3_3_check_$$(basename $$sdc .sdc) || exit 1; \
	done

# Placed timing at the slow corner, after repair and legalisation
placed-timing: place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl CHECK_DATABASE=3_place.odb \
	  REPORT_NAME=timing_placed.txt RUN_LOG_NAME_STEM=3_timing_report

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

cts: place
	$(ORFS) cts

cts-timing: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl CHECK_DATABASE=4_cts.odb \
	  REPORT_TREE_BUILT=1 REPORT_NAME=timing_cts.txt RUN_LOG_NAME_STEM=4_timing_report

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# The repair reads the finished database of VARIANT and writes a variant of
# its own, which the final report, GDS and sign-off then take.
ECO_VARIANT ?= eco
ECO_RESULTS := $(WORK)/results/sky130hd/dsu/$(ECO_VARIANT)
# The later FLOW_VARIANT on the command line wins.
ECO_ORFS     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPTS := $(addprefix flow/lib/,route_eco.tcl route_eco_figures.tcl route_eco_macro.tcl route_eco_nets.tcl route_extract.tcl \
                 route_pre_global.tcl check_session.tcl place_read_data.tcl)
ECO_ROUTE_SCRIPTS := $(addprefix flow/lib/,route_eco_route.tcl route_eco_nets.tcl route_pre_global.tcl check_session.tcl \
                       place_read_data.tcl route_cell_cuts.tcl route_cell_cuts.py)
ECO_ANTENNA_SCRIPTS := $(addprefix flow/lib/,route_eco_antenna.tcl route_pre_global.tcl check_session.tcl \
                         place_read_data.tcl route_cell_cuts.tcl route_cell_cuts.py)

# Sign-off reads the synthesized netlist, and the stage-margin check the
# synthesis, placement, clock tree and global route databases, from the
# variant that they judge. The repair variant holds copies of the base
# run's files, which make renews whenever the base run writes them again.
# Links would dangle in the copy of the project in which sign-off plants
# its faults, because that copy holds only the large files that the
# variant's checks read.
ECO_STAGES := $(addprefix $(ECO_RESULTS)/,1_2_yosys.v 1_synth.odb 3_place.odb 4_cts.odb 5_1_grt.odb)

eco: finish
	$(MAKE) --no-print-directory $(ECO_STAGES) $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds

$(ECO_STAGES): $(ECO_RESULTS)/%: $(RESULTS)/%
	@mkdir -p $(@D)
	cp $< $@

# Repair runs in three rounds. The first repairs the base route, the second
# the first round's route, on which the nets that the first round changed
# are extracted instead of estimated, and the third repairs only slew,
# capacitance and the clk_px register skew on the second round's route.
# Each round saves its database before fill, so that a failure in the short
# fill step costs no routing. Each SDC
# is written by the session that writes its database, and its empty recipe
# makes make read its date again, which a rule without one skipped, so that
# 6_final.sdc stayed old.
ECO_ROUND_FILES := $(foreach round,1 2 3,$(addprefix $(ECO_RESULTS)/6_eco_$(round)_,prerouted.odb prerouted.sdc \
                     whole_route.odb whole_route.sdc unfilled.odb unfilled.sdc filled.odb filled.sdc)) $(ECO_RESULTS)/6_eco_0_ties.odb $(ECO_RESULTS)/6_eco_0_ties.sdc \
                   $(ECO_RESULTS)/6_eco_4_cleaned.odb $(ECO_RESULTS)/6_eco_4_cleaned.sdc
.PRECIOUS: $(ECO_ROUND_FILES)

# Tie cells far from their loads move beside them first, in a session of
# their own (route_eco_ties.tcl).
$(ECO_RESULTS)/6_eco_0_ties.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
                                 $(addprefix flow/lib/,route_eco_ties.tcl route_eco_macro.tcl route_eco_nets.tcl)
	@mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_ties.tcl DSU_ECO_SOURCE=$(CURDIR)/$(RESULTS)/6_final \
	  RUN_LOG_NAME_STEM=6_0_eco_ties

$(ECO_RESULTS)/6_eco_0_ties.sdc: $(ECO_RESULTS)/6_eco_0_ties.odb ;

$(ECO_RESULTS)/6_eco_1_prerouted.odb: $(ECO_RESULTS)/6_eco_0_ties.odb $(ECO_RESULTS)/6_eco_0_ties.sdc $(ECO_SCRIPTS) $(CONFIG) \
                                      flow/dsu/physical.mk
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl DSU_ECO_ROUND=1 DSU_ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_eco_0_ties \
	  RUN_LOG_NAME_STEM=6_0_eco_1

$(ECO_RESULTS)/6_eco_2_prerouted.odb: $(ECO_RESULTS)/6_eco_1_filled.odb $(ECO_RESULTS)/6_eco_1_filled.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl DSU_ECO_ROUND=2 DSU_ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_eco_1_filled \
	  RUN_LOG_NAME_STEM=6_0_eco_2

# The third round also narrows the clk_px register spread on the extracted
# tree (route_eco_clock.tcl), down to 0.27 ns: the specification's 0.30 ns
# less room for the nets that the round then routes again, which the step
# times on the placement estimate.
ECO_CLOCK_SKEW := 0.27

$(ECO_RESULTS)/6_eco_3_prerouted.odb: $(ECO_RESULTS)/6_eco_2_filled.odb $(ECO_RESULTS)/6_eco_2_filled.sdc \
                                      flow/lib/route_eco_clock.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl DSU_ECO_ROUND=3 DSU_ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_eco_2_filled \
	  DSU_ECO_TIMING_REPAIR=0 DSU_ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) RUN_LOG_NAME_STEM=6_0_eco_3

$(ECO_RESULTS)/6_eco_%_prerouted.sdc: $(ECO_RESULTS)/6_eco_%_prerouted.odb ;

# Detailed routing starts a new session after each stop on a pin without
# access point, at most four times, from the database that the stopped one
# wrote (route_eco_route.tcl). Its whole route is saved as a stage, and the
# antenna rounds start from it in a session of their own
# (route_eco_antenna.tcl).
$(ECO_RESULTS)/6_eco_%_whole_route.odb: $(ECO_RESULTS)/6_eco_%_prerouted.odb $(ECO_RESULTS)/6_eco_%_prerouted.sdc \
                                        $(ECO_ROUTE_SCRIPTS) $(CONFIG) flow/dsu/physical.mk
	rm -f $@ $(ECO_RESULTS)/6_eco_$*_retry_*
	for attempt in 1 2 3 4; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_route.tcl DSU_ECO_ROUND=$* DSU_ECO_ATTEMPT=$$attempt \
	    RUN_LOG_NAME_STEM=6_0_eco_$*_route_$$attempt || exit 1; \
	  test -f $@ && exit 0; \
	  test -f $(ECO_RESULTS)/6_eco_$*_retry_$$attempt.odb || exit 1; \
	done; exit 1

$(ECO_RESULTS)/6_eco_%_whole_route.sdc: $(ECO_RESULTS)/6_eco_%_whole_route.odb ;

$(ECO_RESULTS)/6_eco_%_unfilled.odb: $(ECO_RESULTS)/6_eco_%_whole_route.odb $(ECO_RESULTS)/6_eco_%_whole_route.sdc \
                                     $(ECO_ANTENNA_SCRIPTS) $(CONFIG) flow/dsu/physical.mk
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_antenna.tcl DSU_ECO_ROUND=$* RUN_LOG_NAME_STEM=6_0_eco_$*_antenna

$(ECO_RESULTS)/6_eco_%_unfilled.sdc: $(ECO_RESULTS)/6_eco_%_unfilled.odb ;

$(ECO_RESULTS)/6_eco_%_filled.odb: $(ECO_RESULTS)/6_eco_%_unfilled.odb $(ECO_RESULTS)/6_eco_%_unfilled.sdc \
                                   flow/lib/route_fill.tcl flow/lib/route_eco_figures.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_fill.tcl DSU_ECO_ROUND=$* RUN_LOG_NAME_STEM=6_0_fill_$*

$(ECO_RESULTS)/6_eco_%_filled.sdc: $(ECO_RESULTS)/6_eco_%_filled.odb ;

# Dummy loads of the tree builder left without a net go before the final
# report (route_eco_dummies.tcl).
$(ECO_RESULTS)/6_eco_4_cleaned.odb: $(ECO_RESULTS)/6_eco_3_filled.odb $(ECO_RESULTS)/6_eco_3_filled.sdc \
                                    flow/lib/route_eco_dummies.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco_dummies.tcl RUN_LOG_NAME_STEM=6_0_eco_dummies

$(ECO_RESULTS)/6_eco_4_cleaned.sdc: $(ECO_RESULTS)/6_eco_4_cleaned.odb ;

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_4_cleaned.odb
	cp $< $@

$(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/6_eco_4_cleaned.sdc
	cp $< $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/6_1_fill.sdc
	cp $< $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := place ci-early check-floorplan

# CI places in a flow variant of its own without timing weights, because the
# repair inside timing-driven global placement takes about 48 minutes at this
# size. Everything that CI judges is there without them.
CI_FLOW := VARIANT=ci FLOW_ARGS=GPL_TIMING_DRIVEN=0

# The bench runs beside the flow. Every step runs and counts, and the steps
# after a failed placement have nothing to judge, so they count as failed.
ci:
	@mkdir -p $(SIGNOFF); passed=0; failed=0; placed=1; \
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF)/ci_function.log 2>&1 & bench=$$!; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if [ $$placed = 1 ] && $(MAKE) --no-print-directory $$step $(CI_FLOW); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: step $$step failed"; \
	    if [ $$step = place ]; then placed=0; fi; \
	  fi; \
	done; \
	echo "ci: step ci-function"; \
	if wait $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step ci-function failed"; fi; \
	cat $(SIGNOFF)/ci_function.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-function:
	signoff run signoff/dsu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF)/ci_function

ci-early:
	signoff run signoff/dsu.toml --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF)/ci_early

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off and the project's own checks run side by side on the repaired
# variant, and each counts whatever the other gives. The hand-off views
# follow from the same database and sign-off's parasitics.
signoff: eco
	@mkdir -p $(SIGNOFF); status=0; \
	$(MAKE) --no-print-directory checks VARIANT=$(ECO_VARIANT) > $(SIGNOFF)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/dsu.toml -D variant=$(ECO_VARIANT) --record -j 10 --out $(SIGNOFF)/dsu || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF)/checks.log; \
	$(MAKE) --no-print-directory handoff VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

include flow/checks.mk
include flow/handoff.mk

clean:
	rm -rf $(KIT) $(WORK) $(SIGNOFF) $(HANDOFF)
