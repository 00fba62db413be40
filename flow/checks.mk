# ----------------------------------------------------------------------------
# checks.mk
# Project checks that sign-off does not make
# ----------------------------------------------------------------------------

VARIANT ?= base
RESULTS ?= build/flow/results/sky130hd/dsu/$(VARIANT)
CHECKS  ?= build/checks

.PHONY: checks scan-shift xcheck xcheck-netlist

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SCAN_NETLIST   ?= $(RESULTS)/6_final.v
XCHECK_NETLIST ?= $(RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

scan-shift:
	scripts/scan_shift $(SCAN_NETLIST) $(CHECKS)/scan_shift

xcheck:
	scripts/xcheck --out $(CHECKS)/xcheck/rtl

xcheck-netlist:
	scripts/xcheck --netlist $(XCHECK_NETLIST) --out $(CHECKS)/xcheck/netlist

# Every check runs and counts, whatever the others give.
CHECK_TARGETS := scan-shift xcheck xcheck-netlist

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
