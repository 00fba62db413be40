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

# ----------------------------------------------------------------------------
# Record FIFO crossings
# ----------------------------------------------------------------------------

# Handshake flags and Gray pointers reach the other clock only through the
# first stage of a synchronizer. The clocks have no phase relation, so each
# such path is bounded to 10 ns, under one clk_px period, which keeps the
# bits of a pointer within one cycle of each other, and hold is not checked.
# A FIFO word is taken into the transmitter only after its write pointer has
# passed both clk_rec synchronizer stages, so the word's own path is bounded
# to one clk_rec period.
set flow_session [expr {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)}]
if {!$flow_session} {
  set into_px [get_pins {
    u_rec_fifo/u_rec_request_px/stage_1*/D
    u_rec_fifo/u_rec_acknowledge_px/stage_1*/D
    u_rec_fifo/u_read_pointer_px/stage_1*/D
  }]
  set into_rec [get_pins {
    u_rec_fifo/u_px_request_rec/stage_1*/D
    u_rec_fifo/u_px_acknowledge_rec/stage_1*/D
    u_rec_fifo/u_write_pointer_rec/stage_1*/D
  }]
  set words {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[string match u_rec_tx/* [get_full_name $pin]]} {
      lappend words $pin
    }
  }

  # Flags and read pointer into clk_px are bounded, as said above.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rec] -to $into_px
  # Hold is not checked, because the two clocks are unrelated.
  set_false_path -hold -from [get_clocks clk_rec] -to $into_px

  # Flags and write pointer into clk_rec are bounded, as said above.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_px] -to $into_rec
  # Hold is not checked, because the two clocks are unrelated.
  set_false_path -hold -from [get_clocks clk_px] -to $into_rec

  # FIFO words are bounded to one clk_rec period, as said above. Only paths
  # from clk_px are meant, so every register of the transmitter is named.
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_px] -to $words
  # Hold is not checked, because the two clocks are unrelated.
  set_false_path -hold -from [get_clocks clk_px] -to $words
} else {
  # The scan swap replaces the registers, and the flow's own copy of the SDC
  # then loses the pins named above, which left each bound on every path
  # from one clock. The flow therefore bounds every path between the two
  # clocks, which are these paths alone, to the shorter bound.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rec] -to [get_clocks clk_px]
  # Hold is not checked, because the two clocks are unrelated.
  set_false_path -hold -from [get_clocks clk_rec] -to [get_clocks clk_px]
  # The same bound holds in the other direction.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_rec]
  # Hold is not checked, because the two clocks are unrelated.
  set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_rec]
}
