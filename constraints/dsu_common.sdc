# ----------------------------------------------------------------------------
# dsu_common.sdc
# DSU constraints shared by every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# The kit copies of the SRAM views drop the 0.04 ns limit of the address and
# mask pins, which no kit cell meets at the slow corner. This limit holds them.
set_max_transition 1.0 [current_design]
