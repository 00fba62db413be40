# ----------------------------------------------------------------------------
# write_sdc.tcl
# Stand-alone SDC of one mode
# ----------------------------------------------------------------------------

# openroad write_sdc.tcl from the project root, with the variables of
# load.tcl and HANDOFF_MODE_SDC, HANDOFF_SDC in the environment

source [file join [file dirname [info script]] load.tcl]

# Port budgets count from the mean register clock arrival of this corner's
# extracted tree, so each delay comes out as a number against the register
# nearest that mean.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# ----------------------------------------------------------------------------
# Stand-alone check
# ----------------------------------------------------------------------------

set text [read [set handle [open $written]]]
close $handle
set number 0
set faults {}
foreach line [split $text \n] {
  incr number
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[regexp {^\s*(source|set|proc|if|foreach)\s} $bare -> word]} {
    lappend faults "line $number: $word"
  } elseif {[string first \$ $bare] >= 0} {
    lappend faults "line $number: variable"
  }
}
if {[llength $faults]} {
  error "[llength $faults] lines of $written are not stand-alone, [lindex $faults 0] first"
}

set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# [file tail $::env(HANDOFF_SDC)]: $::env(HANDOFF_MODE_SDC) as read with the extracted"
puts $handle "# tree at $::env(HANDOFF_CORNER), written by scripts/handoff/write_sdc.tcl"
puts -nonewline $handle $text
close $handle
file delete $written
utl::info FLW 953 "[file tail $::env(HANDOFF_SDC)]: [llength [split $text \n]] lines, stand-alone"
