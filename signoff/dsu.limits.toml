# ----------------------------------------------------------------------------
# dsu.limits.toml
# Specification limits of the DSU block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_px"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_rec"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_px", "clk_rec"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name     = "px_in_*"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "score_out_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_latency_cycles"
max    = 40

[[goal]]
figure = "macro_area_um2"
min    = 1994000
