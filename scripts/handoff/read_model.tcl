# ----------------------------------------------------------------------------
# read_model.tcl
# Liberty model read back in OpenSTA around a black box
# ----------------------------------------------------------------------------

# sta read_model.tcl, with HANDOFF_LIBERTY, HANDOFF_NETLIST and HANDOFF_WORK
# in the environment

source [file join [file dirname [info script]] ports.tcl]

set liberty $::env(HANDOFF_LIBERTY)
set ports [netlist_ports $::env(HANDOFF_NETLIST)]

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

set wrapper [file join $::env(HANDOFF_WORK) [file rootname [file tail $liberty]]_wrapper.v]
set handle [open $wrapper w]
puts $handle "module dsu_wrapper ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $handle [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $handle "  dsu u_dsu ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

read_liberty $liberty
read_verilog $wrapper
link_design dsu_wrapper

set cell [get_lib_cells */dsu]
set bits [netlist_bits $::env(HANDOFF_NETLIST)]
set modelled {}
foreach bit $bits {
  if {![llength [get_lib_pins -quiet [get_full_name $cell]/$bit]]} {
    lappend modelled $bit
  }
}
if {[llength $modelled]} {
  error "[llength $modelled] netlist ports have no pin in the model, [lindex $modelled 0] first"
}

create_clock -name clk_px  -period 12.5 [get_ports clk_px]
create_clock -name clk_rec -period 20.0 [get_ports clk_rec]
set_input_delay  0 -clock clk_px [get_ports {px_in_* scan_in*}]
set_input_delay  0 -clock clk_rec [get_ports rec_tready]
set_output_delay 0 -clock clk_px [get_ports {score_out_* scan_out*}]
set_output_delay 0 -clock clk_rec [get_ports {rec_tvalid rec_tdata* rec_tlast rec_tuser}]
report_checks -path_delay min_max -group_path_count 1

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

set text [read [set handle [open $liberty]]]
close $handle
set insertion {}
set template {pin\("CLOCK"\) \{.*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach clock {clk_px clk_rec} {
  foreach kind {min max} {
    if {![regexp [string map [list CLOCK $clock KIND $kind] $template] $text -> value]} {
      error "$clock has no ${kind}_clock_tree_path in $liberty"
    }
    dict set insertion $clock $kind $value
  }
}
puts [format "readback facts: %d pins as the netlist, %d arcs, insertion clk_px %.3f to %.3f ns, clk_rec %.3f to %.3f ns" \
  [llength $bits] [regexp -all {timing_type :} $text] \
  [dict get $insertion clk_px min] [dict get $insertion clk_px max] \
  [dict get $insertion clk_rec min] [dict get $insertion clk_rec max]]
