# ----------------------------------------------------------------------------
# dsu_func_ports.sdc
# DSU functional port budgets
# ----------------------------------------------------------------------------

# The flow reads this file again once the clock tree is built, so the budgets
# count from the mean register clock arrival. It holds no exception, because
# a second reading of an exception merges with the first into one that covers
# every path from both clocks.

source /opt/signoff/sdc.tcl
set outside_px  [at_mean_arrival clk_px]
set outside_rec [at_mean_arrival clk_rec]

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

# Scan chains
# The chain ends carry no data in this mode. They take 40% of their chain
# clock's period, so the ports stay timed.
set px_chains  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set px_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside_px  -max 5.0  $px_chains
set_input_delay  {*}$outside_px  -min 0.0  $px_chains
set_output_delay {*}$outside_px  -max 5.0  $px_outputs
set_output_delay {*}$outside_px  -min 0.0  $px_outputs
set_input_delay  {*}$outside_rec -max 8.0  [get_ports {scan_in[7]}]
set_input_delay  {*}$outside_rec -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$outside_rec -max 8.0  [get_ports {scan_out[7]}]
set_output_delay {*}$outside_rec -min 0.0  [get_ports {scan_out[7]}]

