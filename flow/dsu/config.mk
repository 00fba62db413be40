# ----------------------------------------------------------------------------
# config.mk
# DSU block settings for the sky130hd flow
# ----------------------------------------------------------------------------

# Paths are relative to the project root, where the flow runs.
KIT_DIR ?= build/kit
PYTHON  ?= python3

include $(KIT_DIR)/kit.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = dsu
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(KIT_PLATFORM)

DSU_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES   = $(DSU_RTL)
export SDC_FILE        = constraints/dsu_func.sdc
export FLOW_TEST_PINS_FREE = 1

ifneq ($(DE_FRAC_BITS),)
export VERILOG_TOP_PARAMS = DE_FRAC_BITS $(DE_FRAC_BITS)
endif

export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

DSU_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export ADDITIONAL_LEFS = $(foreach macro,$(DSU_MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DSU_MACROS),$(KIT_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(DSU_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# The platform's own assignments come later and would undo these.
override export LIB_FILES      = $(KIT_LIB_SLOW) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = $(KIT_DONT_USE)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(KIT_LIB_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(KIT_LIB_FAST) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(KIT_LAYER_RC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT          = flow/lib/synth.tcl
export SYNTH_HIERARCHICAL    = 1
export ABC_AREA              = 1
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Delay target of the default mapping, below the period to leave room for
# wires, scan muxes and OCV, and the modules that need the sized script.
# The default mapper counts each cell as one level, whatever its delay, and
# rebuilt the delta E unit's stage 16 subtract as a ripple of slow maj3
# cells, so that unit takes the sized script, which times cells from the
# Liberty. Its table terms (dsu_de_terms) are modules of their own. The
# four tables whose multiply and sum left about 1 ns or less after
# synthesis on the default script (sc, tw, rs and the final root's sqrt;
# 11.8 ns at ss for tw) take the sized script too. The other eight stay on
# the default one, since all twelve would take the starting utilization
# past 47%.
export SYNTH_MAP_TARGET_PS   = 8000
export SYNTH_SIZED_MODULES   = dsu_cordic dsu_de2000 \
                               dsu_de_terms:TABLE=sc dsu_de_terms:TABLE=tw \
                               dsu_de_terms:TABLE=rs dsu_de_terms:TABLE=sqrt

# ----------------------------------------------------------------------------
# Floorplan, placement, clock tree and routing
# ----------------------------------------------------------------------------

-include flow/dsu/physical.mk

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The labeler's merge cycle ends at the label map registers. Synthesis names
# the previous-row map after the lookup wires that it drives.
export REPORT_NAMED_PATHS = merge_current  u_labeler/*label_current*/D \
                            merge_previous u_labeler/lookup_group*_labels*/D
