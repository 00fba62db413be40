# ----------------------------------------------------------------------------
# read_timing.tcl
# Netlist, SPEF and SDC read back in OpenSTA
# ----------------------------------------------------------------------------

# sta read_timing.tcl, with HANDOFF_LIBS, HANDOFF_NETLIST, HANDOFF_SPEF and
# HANDOFF_SDC in the environment. The caller counts the warnings and errors
# of the log.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design dsu
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers without a load (clock tree dummy loads, spare tie outputs, unused
# macro outputs) carry no parasitics, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set drivers 0
set bare 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr bare
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay min_max -group_path_count 1
report_tns
report_wns

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "readback facts: %d loaded nets without parasitics (%d bare drivers), worst setup %.3f ns, worst hold %.3f ns" \
  $bare $drivers [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
