# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the signed-off block
# ----------------------------------------------------------------------------

# The views come from the repaired variant unless VARIANT is given on the
# command line.
HANDOFF_VARIANT ?= $(if $(filter command line,$(origin VARIANT)),$(VARIANT),eco)
HANDOFF_SOURCE  ?= build/flow/results/sky130hd/dsu/$(HANDOFF_VARIANT)
HANDOFF_SIGNOFF ?= build/signoff/dsu
HANDOFF         ?= build/handoff
HANDOFF_KIT     ?= build/kit

HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA      ?= sta -no_init -no_splash -exit
HANDOFF_KLAYOUT  ?= klayout -b
HANDOFF_PYTHON   ?= python3

.PHONY: handoff handoff-views handoff-source

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Read from kit.mk when a recipe needs them, so that a checkout without a
# kit parses this file unchanged.
handoff_kit = $(shell sed -n 's/^export $(1) *= *//p' $(HANDOFF_KIT)/kit.mk 2>/dev/null)

HANDOFF_TECH_LEF         = $(call handoff_kit,KIT_TECH_LEF)
HANDOFF_CELL_LEF         = $(call handoff_kit,KIT_CELL_LEF)
HANDOFF_MACRO_LIBS       = $(call handoff_kit,KIT_SRAM_LIBS)
HANDOFF_LIB_ss_100C_1v60 = $(call handoff_kit,KIT_LIB_SLOW)
HANDOFF_LIB_tt_025C_1v80 = $(call handoff_kit,KIT_LIB_TYPICAL)
HANDOFF_LIB_ff_n40C_1v95 = $(call handoff_kit,KIT_LIB_FAST)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
# The port budgets of the stand-alone SDCs count from the register clock
# arrival at the slow corner, where setup is signed off.
HANDOFF_SDC_CORNER := ss_100C_1v60

HANDOFF_DATABASE := $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_SCRIPTS  := scripts/handoff

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,dsu.gds dsu.lef dsu.v dsu.pg.v) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dsu_$(corner).lib $(HANDOFF)/dsu_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dsu_$(mode).sdc)

# A failed step shows the end of its log
handoff_log = > $(1) 2>&1 || { tail -n 20 $(1); echo "handoff: $(2) failed, log in $(1)"; exit 1; }

# The Makefile has rules for the database and the GDS, and a prerequisite
# on either would run the flow whenever a flow script is newer. The views
# therefore hang on a record of the run's files instead, which is written
# afresh each time and keeps its date while they are unchanged. Sign-off
# extracts each corner from its own copy of the database, and its SPEF is
# taken only when its last run read this very database.
HANDOFF_RECORD := $(HANDOFF)/data/source.txt

$(HANDOFF_RECORD): handoff-source
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/manifest.py source $(HANDOFF_DATABASE) $(HANDOFF_SOURCE)/6_final.gds \
	  $(HANDOFF_SIGNOFF) > $@.part || { rm -f $@.part; exit 1; }
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "handoff: run files recorded in $@"; fi

$(HANDOFF)/dsu.gds: $(HANDOFF_RECORD)
	cp $(HANDOFF_SOURCE)/6_final.gds $@

$(HANDOFF)/dsu.v $(HANDOFF)/dsu.pg.v $(HANDOFF)/dsu.lef $(HANDOFF)/data/pins.tsv $(HANDOFF)/data/straps.tsv &: \
    $(HANDOFF_RECORD) $(HANDOFF_SCRIPTS)/export.tcl $(HANDOFF_SCRIPTS)/load.tcl
	@mkdir -p $(HANDOFF)/data $(HANDOFF)/logs
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_CELL_LEF=$(HANDOFF_CELL_LEF) HANDOFF_OUT=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/export.tcl $(call handoff_log,$(HANDOFF)/logs/export.log,export)

$(HANDOFF)/dsu_%.spef: $(HANDOFF_RECORD)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF)/dsu_%.sdc: constraints/dsu_%.sdc $(wildcard constraints/*.sdc) $(HANDOFF_RECORD) \
    $(HANDOFF)/dsu_$(HANDOFF_SDC_CORNER).spef $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_SCRIPTS)/load.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF)/dsu_$(HANDOFF_SDC_CORNER).spef \
	HANDOFF_LIBS="$(HANDOFF_LIB_$(HANDOFF_SDC_CORNER)) $(HANDOFF_MACRO_LIBS)" HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) \
	HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_sdc.tcl $(call handoff_log,$(HANDOFF)/logs/sdc_$*.log,SDC $*)

# Each corner's model is written in a session of its own
$(HANDOFF)/dsu_%.lib: $(HANDOFF)/dsu_func.sdc $(HANDOFF)/dsu_%.spef $(HANDOFF_RECORD) \
    $(HANDOFF_SCRIPTS)/write_model.tcl $(HANDOFF_SCRIPTS)/load.tcl
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/data
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF)/dsu_$*.spef \
	HANDOFF_LIBS="$(HANDOFF_LIB_$*) $(HANDOFF_MACRO_LIBS)" HANDOFF_CORNER=$* \
	HANDOFF_SDC=$(HANDOFF)/dsu_func.sdc HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_model.tcl $(call handoff_log,$(HANDOFF)/logs/model_$*.log,model $*)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# A read-back passes when its tool ends without error, its log holds no
# warning or error, and the script states its facts. The result file holds
# that statement, and a failed read-back leaves none.
define handoff_read
	@mkdir -p $(HANDOFF)/readback $(HANDOFF)/logs
	@rm -f $@; log=$(HANDOFF)/logs/read_$(1).log; \
	if ! $(2) > $$log 2>&1; then \
	  tail -n 10 $$log; echo "handoff: $(1) does not read, log in $$log"; exit 1; \
	fi; \
	warnings=$$(grep -c -E '^(Warning|Error|\[WARNING|\[ERROR)' $$log || true); \
	if [ "$$warnings" != 0 ]; then \
	  grep -m 5 -E '^(Warning|Error|\[WARNING|\[ERROR)' $$log; \
	  echo "handoff: $(1) read with $$warnings warnings and errors, log in $$log"; exit 1; \
	fi; \
	facts=$$(grep -m 1 '^readback facts: ' $$log | sed 's/^readback facts: //'); \
	if [ -z "$$facts" ]; then echo "handoff: $(1) states no result, log in $$log"; exit 1; fi; \
	echo "$$facts" > $@
endef

HANDOFF_TIMING_READS := $(foreach corner,$(HANDOFF_CORNERS),func_$(corner)) \
                        shift_ss_100C_1v60 shift_ff_n40C_1v95
HANDOFF_READS := gds lef netlist $(addprefix model_,$(HANDOFF_CORNERS)) $(addprefix timing_,$(HANDOFF_TIMING_READS))

$(HANDOFF)/readback/gds.txt: $(HANDOFF)/dsu.gds $(HANDOFF)/data/pins.tsv $(HANDOFF_SCRIPTS)/read_gds.py
	$(call handoff_read,gds,$(HANDOFF_KLAYOUT) -r $(HANDOFF_SCRIPTS)/read_gds.py -rd gds=$< \
	  -rd width=$$(awk -F'\t' '/^# die/ {print $$2}' $(HANDOFF)/data/pins.tsv) \
	  -rd height=$$(awk -F'\t' '/^# die/ {print $$3}' $(HANDOFF)/data/pins.tsv))

$(HANDOFF)/readback/lef.txt: $(HANDOFF)/dsu.lef $(HANDOFF)/dsu.v $(HANDOFF)/data/pins.tsv \
    $(HANDOFF_SCRIPTS)/read_lef.tcl $(HANDOFF_SCRIPTS)/ports.tcl
	$(call handoff_read,lef,HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$< HANDOFF_NETLIST=$(HANDOFF)/dsu.v \
	  HANDOFF_PINS=$(HANDOFF)/data/pins.tsv $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/read_lef.tcl)

$(HANDOFF)/readback/netlist.txt: $(HANDOFF)/dsu.pg.v $(HANDOFF)/dsu.v $(HANDOFF_SCRIPTS)/read_netlist.tcl
	$(call handoff_read,netlist,HANDOFF_LIBS="$(HANDOFF_LIB_tt_025C_1v80) $(HANDOFF_MACRO_LIBS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/dsu.v HANDOFF_PG_NETLIST=$< $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_netlist.tcl)

$(HANDOFF)/readback/model_%.txt: $(HANDOFF)/dsu_%.lib $(HANDOFF)/dsu.v $(HANDOFF_SCRIPTS)/read_model.tcl $(HANDOFF_SCRIPTS)/ports.tcl
	@mkdir -p $(HANDOFF)/data
	$(call handoff_read,model_$*,HANDOFF_LIBERTY=$< HANDOFF_NETLIST=$(HANDOFF)/dsu.v HANDOFF_WORK=$(HANDOFF)/data \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_model.tcl)

# The netlist, each corner's SPEF and each mode's SDC, as the timer reads them
define handoff_timing_rule
$(HANDOFF)/readback/timing_$(1)_$(2).txt: $(HANDOFF)/dsu.v $(HANDOFF)/dsu_$(2).spef $(HANDOFF)/dsu_$(1).sdc \
    $(HANDOFF_SCRIPTS)/read_timing.tcl
	$$(call handoff_read,timing_$(1)_$(2),HANDOFF_LIBS="$$(HANDOFF_LIB_$(2)) $$(HANDOFF_MACRO_LIBS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/dsu.v HANDOFF_SPEF=$(HANDOFF)/dsu_$(2).spef HANDOFF_SDC=$(HANDOFF)/dsu_$(1).sdc \
	  $$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_timing.tcl)
endef
$(foreach read,$(HANDOFF_TIMING_READS),$(eval $(call handoff_timing_rule,$(firstword $(subst _, ,$(read))),$(patsubst $(firstword $(subst _, ,$(read)))_%,%,$(read)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

handoff-views: $(HANDOFF_VIEWS) $(addprefix $(HANDOFF)/readback/,$(addsuffix .txt,$(HANDOFF_READS)))

# Every view is built and read where it can be, and the manifest step then
# lists each one with its read-back, and fails on any that is missing.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) handoff-views || status=1; \
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/manifest.py write $(HANDOFF) $(HANDOFF_DATABASE) $(HANDOFF_SIGNOFF) \
	  --variant $(HANDOFF_VARIANT) --reads $(HANDOFF_READS) || status=1; \
	exit $$status
