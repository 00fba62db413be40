# ----------------------------------------------------------------------------
# dsu_shift.sdc
# DSU scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_px  -period 50.0 [get_ports clk_px]
create_clock -name clk_rec -period 50.0 [get_ports clk_rec]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift selects the scan path in every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode routes both resets from their ports past the synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts
set_case_analysis 1 [get_ports rst_px_n]
# The tester holds both resets released while it shifts
set_case_analysis 1 [get_ports rst_rec_n]

source constraints/dsu_common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside_px  [at_mean_arrival clk_px]
set outside_rec [at_mean_arrival clk_rec]

# Scan chains
set px_chains  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set px_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside_px  -max 20.0 $px_chains
set_input_delay  {*}$outside_px  -min 0.0  $px_chains
set_output_delay {*}$outside_px  -max 20.0 $px_outputs
set_output_delay {*}$outside_px  -min 0.0  $px_outputs
set_input_delay  {*}$outside_rec -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside_rec -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$outside_rec -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_rec -min 0.0  [get_ports {scan_out[7]}]

# Pixel stream
set_input_delay  {*}$outside_px  -max 5.6  [get_ports px_in_*]
set_input_delay  {*}$outside_px  -min 0.0  [get_ports px_in_*]

# Score stream
set_output_delay {*}$outside_px  -max 5.0  [get_ports score_out_*]
set_output_delay {*}$outside_px  -min 0.0  [get_ports score_out_*]

# Record stream
set_input_delay  {*}$outside_rec -max 10.0 [get_ports rec_tready]
set_input_delay  {*}$outside_rec -min 0.0  [get_ports rec_tready]
set_output_delay {*}$outside_rec -max 10.0 [get_ports {rec_tvalid rec_tdata* rec_tlast rec_tuser}]
set_output_delay {*}$outside_rec -min 0.0  [get_ports {rec_tvalid rec_tdata* rec_tlast rec_tuser}]
