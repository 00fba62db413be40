# ----------------------------------------------------------------------------
# read_netlist.tcl
# Powered netlist read back in OpenSTA
# ----------------------------------------------------------------------------

# sta read_netlist.tcl, with HANDOFF_LIBS, HANDOFF_NETLIST and
# HANDOFF_PG_NETLIST in the environment

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_PG_NETLIST)
link_design dsu

set instances [llength [get_cells *]]
set supplies [lsort [lmap port [get_ports -quiet {VDD VSS}] {get_full_name $port}]]
if {$supplies ne {VDD VSS}} {
  error "the powered netlist has supply ports {$supplies}, not VDD and VSS"
}

# Both netlists hold the same cells
set handle [open $::env(HANDOFF_NETLIST)]
set plain [regexp -all -line {^\s*sky130_\S+\s+\S+\s*\(} [read $handle]]
close $handle
if {$plain != $instances} {
  error "$instances instances in the powered netlist, $plain in the netlist without supplies"
}
puts "readback facts: $instances instances, supply ports VDD and VSS"
