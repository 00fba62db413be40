# ----------------------------------------------------------------------------
# ports.tcl
# Port declarations of the hand-off netlist
# ----------------------------------------------------------------------------

# Returns {direction name msb lsb} for each port; msb and lsb are empty for
# a scalar port. The declarations end where the wires begin.
proc netlist_ports {path} {
  set ports {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    }
  }
  close $handle
  return $ports
}

# Every bit of every port, as the LEF and Liberty name them
proc netlist_bits {path} {
  set bits {}
  foreach port [netlist_ports $path] {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      lappend bits $name
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}
