# =============================================================================
# Makefile
# dsu_de2000 unit test at DE_FRAC_BITS 8, 10 and 12
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit_de2000
RTL     := $(addprefix $(ROOT)/rtl/,dsu_de2000.v dsu_cordic.v dsu_sqrt.v dsu_de_terms.v)
TABLES  := $(addprefix $(ROOT)/rtl/,dsu_de_terms_tables.vh dsu_cordic_tables.vh)
MODEL   := $(addprefix $(ROOT)/model/,de2000.py gen_tables.py ciede2000_float.py)
WIDTHS  := 8 10 12
VECTORS := 4000
MIX     := standard
PYTHON  ?= python3

.PHONY: test tables clean synth
.SECONDARY:
test: tables $(foreach f,$(WIDTHS),$(BUILD)/result_$(f).log)
	@fail=0; for f in $(WIDTHS); do \
	  grep "^DE_FRAC_BITS" $(BUILD)/result_$$f.log || echo "no result for $$f"; \
	  grep -qx "BENCH PASS" $(BUILD)/result_$$f.log || fail=1; \
	  grep -q "BENCH FAIL" $(BUILD)/result_$$f.log && fail=1; \
	done; \
	if [ $$fail -eq 0 ]; then echo "UNIT PASS"; else echo "UNIT FAIL"; exit 1; fi

# the committed tables must be the generator's output
tables:
	$(PYTHON) $(ROOT)/model/gen_tables.py --check

$(BUILD)/vectors_%.hex: make_vectors.py $(MODEL)
	@mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py $* $(VECTORS) $@ $(MIX)

$(BUILD)/tb_%.vvp: tb_de2000.v $(RTL) $(TABLES)
	@mkdir -p $(BUILD)
	iverilog -g2005 -I $(ROOT)/rtl -P tb_de2000.DE_FRAC_BITS=$* -P tb_de2000.VECTORS=$(VECTORS) \
	  -s tb_de2000 -o $@ tb_de2000.v $(RTL)

$(BUILD)/result_%.log: $(BUILD)/tb_%.vvp $(BUILD)/vectors_%.hex
	vvp -n $< +vectors=$(BUILD)/vectors_$*.hex > $@ 2>&1 || true

clean:
	rm -rf $(BUILD)/vectors_*.hex $(BUILD)/tb_*.vvp $(BUILD)/result_*.log

# -----------------------------------------------------------------------------
# Quick synthesis and stage timing (make synth WIDTHS="8 10 12")
# -----------------------------------------------------------------------------

SYNTH := $(BUILD)/synth

.PHONY: synth
synth: $(foreach f,$(WIDTHS),$(SYNTH)/stages_$(f).txt)

$(SYNTH)/netlist_%.v: synth.tcl $(RTL) $(TABLES)
	@mkdir -p $(SYNTH)
	ROOT=$(ROOT) BUILD=$(SYNTH) DE_FRAC_BITS=$* TMPDIR=/tmp yosys -c synth.tcl > $(SYNTH)/synth_$*.log 2>&1

$(SYNTH)/stages_%.txt: $(SYNTH)/netlist_%.v sta.tcl stage_timing.py
	BUILD=$(SYNTH) DE_FRAC_BITS=$* openroad -no_splash -exit -threads 4 sta.tcl > $(SYNTH)/sta_$*.log 2>&1
	$(PYTHON) stage_timing.py $(SYNTH)/endpoints_$*.txt $* > $@
