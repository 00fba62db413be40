# ----------------------------------------------------------------------------
# synth.tcl
# Quick synthesis of the record path units, flow recipe
# ----------------------------------------------------------------------------

yosys -import

set root    $::env(ROOT)
set build   $::env(BUILD)
set top     $::env(UNIT)
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Probe, low-power-flow and delay cells are not used, as in the block
set dont_use {}
foreach pattern {*probe* *lpflow* *dlygate* *dlymetal* *clkdlybuf*} {
  lappend dont_use -dont_use $pattern
}

read_liberty -lib $liberty
read_verilog \
  $root/rtl/dsu_sync.v $root/rtl/dsu_reset_sync.v $root/rtl/dsu_clock_gate.v \
  $root/rtl/dsu_rec_fifo.v $root/rtl/dsu_rec_tx.v
hierarchy -check -top $top

synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -D 12500
opt_clean -purge

tee -o $build/stat_$top.txt stat -liberty $liberty
tee -o $build/check_$top.txt check -assert
write_verilog -noattr -noexpr $build/netlist_$top.v
