# ----------------------------------------------------------------------------
# sta.tcl
# Slow-corner timing of a record path netlist after buffering
# ----------------------------------------------------------------------------

set build   $::env(BUILD)
set unit    $::env(UNIT)
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

read_liberty $liberty
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_verilog $build/netlist_$unit.v
link_design $unit

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$unit eq "dsu_rec_fifo"} {
  create_clock -name clk_px -period 12.5 [get_ports clk_px]
}
create_clock -name clk_rec -period 20.0 [get_ports clk_rec]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The FIFO's own crossings are bounded in the block constraints
if {$unit eq "dsu_rec_fifo"} {
  set_false_path -from [get_clocks clk_px] -to [get_clocks clk_rec]
  set_false_path -from [get_clocks clk_rec] -to [get_clocks clk_px]
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.02 [all_outputs]
set_max_transition 1.0 [current_design]

if {$unit eq "dsu_rec_fifo"} {
  # Labeler registers on the write side, the transmitter on the read side
  set_input_delay 1.0 -clock clk_px [get_ports {record_valid record_data* record_summary}]
  set_output_delay 6.0 -clock clk_px [get_ports {record_ready records_lost*}]
  set_input_delay 6.0 -clock clk_rec [get_ports {read_take read_done}]
  set_output_delay 6.0 -clock clk_rec [get_ports {read_valid read_data* read_summary}]
} else {
  set_input_delay 10.0 -clock clk_rec [get_ports rec_tready]
  set_output_delay 10.0 -clock clk_rec [get_ports {rec_tvalid rec_tdata* rec_tlast rec_tuser}]
  set_input_delay 8.0 -clock clk_rec [get_ports {read_valid read_data* read_summary}]
  set_output_delay 6.0 -clock clk_rec [get_ports {read_take read_done}]
}

# ----------------------------------------------------------------------------
# Buffering and reports
# ----------------------------------------------------------------------------

initialize_floorplan -die_area {0 0 400 400} -core_area {10 10 390 390} -site unithd
repair_design

report_checks -path_delay max -group_path_count 2 -format end
if {$unit eq "dsu_rec_tx"} {
  report_checks -path_delay max -from [get_ports rec_tready] -format end
}
report_worst_slack -max
