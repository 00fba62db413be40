# ----------------------------------------------------------------------------
# dsu.toml
# DSU sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/dsu.limits.toml"
design  = "design.json"

# At 98,000 cells on 6.4 mm2 the decks and extraction run far longer than
# on a small block, so every tool's time-out is stretched.
patience = 4

# A stage database other than the final one can be judged while the flow is
# incomplete, for example with -D stage=3_place, and another flow variant
# with -D variant=NAME.
[vars]
stage   = "6_final"
variant = "base"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/sky130hd/dsu/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/dsu/$variant/$stage.odb"
gds   = "build/flow/results/sky130hd/dsu/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan chain ends in functional operation carry no data.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift keeps the functional budgets and adds the tester's scan budget.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "px_in_*"
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "score_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, the top of their characterized range, which no kit cell meets at the slow corner; the flow's Liberty copies hold every SRAM input to 0.5 ns, the views' default limit; sign-off holds these pins to the SDC's design-wide 1.0 ns, since OpenSTA takes no set_max_transition on a pin, and the project's check sram-pin-slew holds every SRAM input to 0.5 ns; their timing beyond 0.04 ns is extrapolated, an estimate"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rec_fifo/px_request", "u_rec_fifo/px_acknowledge", "u_rec_fifo/write_pointer_published"]
reason = "record FIFO clear handshake and Gray write pointer, into clk_rec"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rec_fifo/rec_request", "u_rec_fifo/rec_acknowledge", "u_rec_fifo/read_pointer", "u_rec_fifo/read_binary"]
reason = "record FIFO clear handshake and Gray read pointer, into clk_px; synthesis names the pointer's top bit after its binary alias"

[[crossing]]
scheme = "qualified"
from   = ["u_rec_fifo/storage*"]
reason = "record FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_px_n", "rst_rec_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through its own reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "sram_pin_layer"
build   = "bash tests/faults/lef_layer.sh"
command = "make check-lef"
says    = "uses layer met6, not in the technology LEF"

[[fault]]
name    = "sram_view_corner"
build   = "bash tests/faults/liberty_corner.sh"
command = "make check-liberty"
says    = "nom_temperature 100 against 25"

[[fault]]
name    = "netlist_generic_cell"
build   = "bash tests/faults/netlist_generic.sh build/flow/results/sky130hd/dsu/$variant/1_2_yosys.v"
command = "make check-netlist VARIANT=$variant"
says    = "unmapped generic cell"
needs   = ["build/flow/results/sky130hd/dsu/$variant/1_2_yosys.v"]

[[fault]]
name    = "netlist_latch"
build   = "bash tests/faults/netlist_latch.sh build/flow/results/sky130hd/dsu/$variant/1_2_yosys.v"
command = "make check-netlist VARIANT=$variant"
says    = "netlist FAIL latch"
needs   = ["build/flow/results/sky130hd/dsu/$variant/1_2_yosys.v"]

# The project's own checks, each failing on a planted bug
[[fault]]
name    = "control_reset"
build   = "bash tests/faults/control_reset.sh"
command = "make xcheck"
says    = "xcheck FAIL rtl"

[[fault]]
name    = "scan_enable"
build   = "bash tests/faults/scan_enable.sh build/flow/results/sky130hd/dsu/$variant/6_final.v"
command = "make scan-shift VARIANT=$variant"
says    = "scan-shift FAIL"
needs   = ["build/flow/results/sky130hd/dsu/$variant/6_final.v"]

[[fault]]
name    = "clock_off_tree"
build   = "bash tests/faults/clock_off_tree.sh build/flow/results/sky130hd/dsu/$variant/6_final.odb"
command = "make clock-report VARIANT=$variant"
says    = "clock-report FAIL"
needs   = ["build/flow/results/sky130hd/dsu/$variant/6_final.odb"]

[[fault]]
name    = "rc_estimate"
build   = "bash tests/faults/rc_estimate.sh"
command = "make rc-correlation VARIANT=$variant"
says    = "rc-correlation FAIL"
needs   = ["build/flow/results/sky130hd/dsu/$variant/6_final.odb"]

[[fault]]
name    = "routed_slow"
build   = "bash tests/faults/routed_slow.sh build/flow/results/sky130hd/dsu/$variant/6_final.odb"
command = "make stage-margins VARIANT=$variant"
says    = "stage-margins FAIL"
needs   = ["build/flow/results/sky130hd/dsu/$variant/1_synth.odb", "build/flow/results/sky130hd/dsu/$variant/3_place.odb", "build/flow/results/sky130hd/dsu/$variant/4_cts.odb", "build/flow/results/sky130hd/dsu/$variant/5_1_grt.odb", "build/flow/results/sky130hd/dsu/$variant/6_final.odb"]
