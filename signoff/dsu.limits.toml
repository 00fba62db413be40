# ----------------------------------------------------------------------------
# dsu.limits.toml
# Specification limits of the DSU block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"

# The block comes to about 99,000 cells at DE_FRAC_BITS 8 (first synthesis
# 98,499; 119,867 at 12). The setting is twice that, since synthesis
# settings alone move the count by half.
cells = 198000

# The block's share of the 3% static drop of the whole path from the chip's
# supply to the cells; the chip grid takes the rest (integration datasheet,
# section 4.2).
[limits]
ir_drop_pct = 0.5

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

# Outline at RTL freeze: 46% starting utilization of the synthesized cell
# and macro area, core 3,572.36 x 1,784.32 um, die about 6,489,000 um2.
[[goal]]
figure = "die_area_um2"
max    = 6500000
