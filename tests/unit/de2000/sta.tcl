# =============================================================================
# sta.tcl
# Slow-corner stage timing of the quick-synthesis netlist
# =============================================================================

set frac    $::env(DE_FRAC_BITS)
set build   $::env(BUILD)
set kit     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $build/netlist_$frac.v
link_design dsu_de2000

create_clock -name clk_px -period 12.5 [get_ports clk]
set_clock_uncertainty 0.4 [get_clocks clk_px]
set_input_delay 0 -clock clk_px [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_px [all_outputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Buffer the high fanout nets as placement repair would; there are no wires yet.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly* */sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
set_max_fanout 16 [current_design]
repair_design

report_checks -path_delay max -format end -group_path_count 100000 -digits 3 > $build/endpoints_$frac.txt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/worst_$frac.txt
