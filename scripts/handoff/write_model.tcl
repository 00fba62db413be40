# ----------------------------------------------------------------------------
# write_model.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

# openroad write_model.tcl, with the variables of load.tcl and HANDOFF_SDC,
# HANDOFF_CORNER, HANDOFF_LIBERTY in the environment. One corner is loaded
# per session, since with several the fast model takes the slow delays.

source [file join [file dirname [info script]] load.tcl]

# write_timing_model counts a port's driving cell into every arc, and a port
# load into the pin capacitance, so the model reads the stand-alone SDC
# without them.
set model_sdc [file join [file dirname $::env(HANDOFF_LIBERTY)] data [file tail [file rootname $::env(HANDOFF_LIBERTY)]].sdc]
set source [open $::env(HANDOFF_SDC)]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$dropped} {
  error "$::env(HANDOFF_SDC) sets no driver or load, which is not the mode SDC's form"
}
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]

report_clock_latency
write_timing_model -library_name dsu_$::env(HANDOFF_CORNER) -cell_name dsu $::env(HANDOFF_LIBERTY)
utl::info FLW 954 "[file tail $::env(HANDOFF_LIBERTY)] written without $dropped driver and load lines"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The model writes the supply ports as plain inputs. They become the pg_pins
# of the abstract's VDD and VSS, at the corner's voltage.
set handle [open $::env(HANDOFF_LIBERTY)]
set text [read $handle]
close $handle
regexp {_(\d)v(\d+)$} $::env(HANDOFF_CORNER) -> volts hundredths
set supplies "\n  voltage_map (VDD, $volts.$hundredths);\n  voltage_map (VSS, 0.0);\n"
if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$supplies" text]} {
  error "no nom_voltage in $::env(HANDOFF_LIBERTY)"
}
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}"
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub $pattern $text $group text]} {
    error "no plain $name pin in $::env(HANDOFF_LIBERTY)"
  }
}
set handle [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $handle $text
close $handle
