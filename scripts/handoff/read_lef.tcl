# ----------------------------------------------------------------------------
# read_lef.tcl
# Abstract LEF read back in OpenROAD
# ----------------------------------------------------------------------------

# openroad read_lef.tcl, with HANDOFF_TECH_LEF, HANDOFF_LEF, HANDOFF_NETLIST
# and HANDOFF_PINS (the pin list of the database) in the environment

source [file join [file dirname [info script]] ports.tcl]

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster dsu]
if {$master eq "NULL"} {
  error "no macro dsu in $::env(HANDOFF_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Database pin list
# ----------------------------------------------------------------------------

set expected {}
set handle [open $::env(HANDOFF_PINS)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "# die"} {
    lassign $fields - die_width die_height
    continue
  }
  if {[string match #* $line]} {
    continue
  }
  dict set expected [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

set faults {}
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend faults "outline $width x $height um, database $die_width x $die_height um"
}

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    lappend faults "pin $name is not in the database"
    continue
  }
  lassign [dict get $expected $name] direction use layer side x y shapes
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  if {[join $layers ,] ne $layer || [llength $boxes] != $shapes} {
    lappend faults "pin $name on $layers in [llength $boxes] shapes, database $layer in $shapes"
  }
  if {[$mterm getSigType] ne $use} {
    lappend faults "pin $name is [$mterm getSigType], database $use"
  }
  if {$use in {POWER GROUND}} {
    lappend supplies $name
  } else {
    lappend signals $name
  }
}

set bits [netlist_bits $::env(HANDOFF_NETLIST)]
if {[lsort $signals] ne [lsort $bits]} {
  lappend faults "[llength $signals] signal pins, netlist [llength $bits] port bits"
}
if {[lsort $supplies] ne {VDD VSS}} {
  lappend faults "supply pins [lsort $supplies], not VDD and VSS"
}

set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {$obstructed ne {li1 met1 met2 met3 met4}} {
  lappend faults "obstructions on $obstructed"
}

if {[llength $faults]} {
  error "[llength $faults] faults in the abstract: [join $faults {; }]"
}
puts [format "readback facts: %.3f x %.3f um, %d signal pins as the netlist, VDD and VSS on met5, obstructions on li1 to met4" \
  $width $height [llength $signals]]
