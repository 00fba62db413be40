# ----------------------------------------------------------------------------
# route_eco_macro.tcl
# Buffers beside SRAM inputs whose nets break the antenna rule
# ----------------------------------------------------------------------------
#
# The run-time copy of each SRAM LEF gives every input pin 0.06 um2 of gate
# area, so that a routed net of a few hundred microns on met3 already breaks
# the side-area ratio at the pin. Diodes from repair_antennas did not
# suffice there: the repair's third run on the second pass ended with 17
# nets over the limit, all of them on SRAM inputs (worst ratio 21,088 against
# 6,782 on met3). A buffer beside the pin leaves the long wire on the
# buffer's input, which has the gate area of a kit cell and takes diodes,
# and only a short stub on the SRAM pin.

# SRAM input pins that a check_antennas report marks as violated, as
# hierarchical pin names.
proc eco_macro_antenna_pins {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins [dict create]
  set pin ""
  set on_macro 0
  foreach line $lines {
    if {[regexp {^Net:} $line]} {
      set pin ""
      set on_macro 0
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master_name]} {
      set pin $name
      set master [[ord::get_db] findMaster $master_name]
      set on_macro [expr {$master ne "NULL" && [string match BLOCK* [$master getType]]}]
    } elseif {$on_macro && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Where a buffer for a macro pin goes: opposite the pin, outside the
# macro's edge nearest to it, by the given distance in microns.
proc eco_macro_pin_location {iterm distance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    left   [expr {$x - [$macro xMin] / double($dbu)}] \
    right  [expr {[$macro xMax] / double($dbu) - $x}] \
    bottom [expr {$y - [$macro yMin] / double($dbu)}] \
    top    [expr {[$macro yMax] / double($dbu) - $y}]]
  set nearest left
  foreach {edge gap} $edges {
    if {$gap < [dict get $edges $nearest]} {
      set nearest $edge
    }
  }
  switch $nearest {
    left   { set x [expr {[$macro xMin] / double($dbu) - $distance}] }
    right  { set x [expr {[$macro xMax] / double($dbu) + $distance}] }
    bottom { set y [expr {[$macro yMin] / double($dbu) - $distance}] }
    top    { set y [expr {[$macro yMax] / double($dbu) + $distance}] }
  }
  return [list $x $y]
}

# Puts a buffer on each named SRAM input, beside the macro, and returns the
# nets that lost the pin, so that their wires can be removed. Each buffer
# and its output net are named after the count.
proc eco_buffer_macro_pins {pins buffer_cell distance} {
  set block [ord::get_db_block]
  set nets {}
  set count 0
  foreach name $pins {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
      utl::error FLW 930 "macro pin name $name has no instance part"
    }
    set inst  [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 931 "macro pin $name from the antenna report is not in the database"
    }
    set location [eco_macro_pin_location $iterm $distance]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
      -location $location -buffer_name eco_macro_buf_$count -net_name eco_macro_net_$count
    lappend nets $net
    incr count
  }
  utl::info FLW 932 "$count SRAM inputs buffered beside their macros for the antenna rule"
  return $nets
}
