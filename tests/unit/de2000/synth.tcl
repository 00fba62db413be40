# =============================================================================
# synth.tcl
# Quick synthesis of dsu_de2000 alone with the flow's recipe
# =============================================================================

yosys -import

set root    $::env(ROOT)
set frac    $::env(DE_FRAC_BITS)
set build   $::env(BUILD)
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

read_verilog -I $root/rtl \
  $root/rtl/dsu_de2000.v $root/rtl/dsu_cordic.v $root/rtl/dsu_sqrt.v $root/rtl/dsu_de_terms.v
chparam -set DE_FRAC_BITS $frac dsu_de2000
hierarchy -check -top dsu_de2000

# Booth multipliers, Kogge-Stone adders and ABC's area script, as in the
# block synthesis, so the counts match the block's own.
synth -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers take the names of the nets they drive, for the stage report.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty -D 12500
opt_clean -purge
yosys rename -top dsu_de2000

tee -o $build/stat_$frac.txt stat -liberty $liberty
write_verilog -noattr -noexpr $build/netlist_$frac.v

# The timer's netlist reader takes no signed declarations.
set handle [open $build/netlist_$frac.v r]
set netlist [read $handle]
close $handle
regsub -all -line {^(\s*(?:input|output|inout|wire|reg))\s+signed\M} $netlist {\1} netlist
set handle [open $build/netlist_$frac.v w]
puts -nonewline $handle $netlist
close $handle
