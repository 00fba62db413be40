# ----------------------------------------------------------------------------
# checks.mk
# Project checks that sign-off does not make
# ----------------------------------------------------------------------------

VARIANT ?= base
RESULTS ?= build/flow/results/sky130hd/dsu/$(VARIANT)
CHECKS  ?= build/checks

.PHONY: checks scan-shift xcheck xcheck-netlist clock-report rc-correlation stage-margins sram-pin-slew

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SCAN_NETLIST   ?= $(RESULTS)/6_final.v
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
CLOCK_DATABASE ?= $(RESULTS)/6_final.odb
RC_DATABASE    ?= $(RESULTS)/6_final.odb
SRAM_DATABASE  ?= $(RESULTS)/6_final.odb
ROUTED_STAGE   ?= 6_final.odb

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Registers are held to the figure that sign-off sets for port registers,
# 300 ps, so that no inner path pays more for the tree than a port path.
CLOCK_REGISTER_SKEW ?= 0.30
# Macro clock pins hang on the register tree and are held to the register
# mean by 500 ps, sign-off's figure for port paths that touch a macro.
CLOCK_MACRO_OFFSET  ?= 0.50
# At 5% early and late derate a 4 ns tree costs at most 0.4 ns of a path,
# the setup uncertainty.
CLOCK_LATENCY       ?= 4.00

RC_PATHS           ?= 500
RC_CAPACITANCE_PCT ?= 10
RC_DELAY_PCT       ?= 3

# Every SRAM input is held to the 0.5 ns that the flow repairs to, since
# sign-off can hold the address and mask pins only to the SDC's 1.0 ns.
SRAM_PIN_SLEW ?= 0.5

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

scan-shift:
	scripts/scan_shift $(SCAN_NETLIST) $(CHECKS)/scan_shift

xcheck:
	scripts/xcheck --out $(CHECKS)/xcheck/rtl

xcheck-netlist:
	scripts/xcheck --netlist $(XCHECK_NETLIST) --out $(CHECKS)/xcheck/netlist

clock-report:
	tclsh scripts/clock_report.tcl $(CLOCK_DATABASE) -register_skew $(CLOCK_REGISTER_SKEW) \
	  -macro_offset $(CLOCK_MACRO_OFFSET) -latency $(CLOCK_LATENCY) -out $(CHECKS)/clock_report

rc-correlation:
	tclsh scripts/rc_correlation.tcl $(RC_DATABASE) -paths $(RC_PATHS) \
	  -capacitance_pct $(RC_CAPACITANCE_PCT) -delay_pct $(RC_DELAY_PCT) -out $(CHECKS)/rc_correlation

sram-pin-slew:
	tclsh scripts/sram_pin_slew.tcl $(SRAM_DATABASE) -limit $(SRAM_PIN_SLEW) -out $(CHECKS)/sram_pin_slew

stage-margins:
	tclsh scripts/stage_margins.tcl $(RESULTS) -routed $(ROUTED_STAGE) -table flow/lib/margins.tcl \
	  -out $(CHECKS)/stage_margins

# Every check runs and counts, whatever the others give.
CHECK_TARGETS := scan-shift xcheck xcheck-netlist clock-report rc-correlation stage-margins sram-pin-slew

checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "checks: $$check failed"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
