# ----------------------------------------------------------------------------
# dsu_func.sdc
# DSU functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_px  -period 12.5 [get_ports clk_px]
create_clock -name clk_rec -period 20.0 [get_ports clk_rec]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional operation holds scan_en and test_mode low. The flow sets
# FLOW_TEST_PINS_FREE to leave them free and untimed, so that placement and
# repair also see the shift paths and the reset bypass.
set flow_session [expr {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)}]
if {!$flow_session} {
  # Functional operation with scan and test mode off
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation with the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/dsu_common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/dsu_func_ports.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous. Their paths into the reset synchronizers are
# bounded, not cut, and hold is not checked because assertion is untimed.
set_max_delay 10.0 -from [get_ports {rst_px_n rst_rec_n}]
set_false_path -hold -from [get_ports {rst_px_n rst_rec_n}]
