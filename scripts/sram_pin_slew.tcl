# ----------------------------------------------------------------------------
# sram_pin_slew.tcl
# Input transition at every SRAM pin
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/sram_pin_slew.tcl DATABASE.odb [-limit NS]
#          [-corners {slow typical fast}] [-out DIR]
#
# Sign-off holds the SRAM address and mask pins to the design-wide 1.0 ns of
# the SDC, because OpenSTA takes set_max_transition on ports, clocks and the
# design only. This check holds every SRAM input to the 0.5 ns that the flow
# repairs to, at each corner, on the extracted layout.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib check_session.tcl]

set defaults {
  limit    0.5
  corners  {slow typical fast}
  sdc      constraints/dsu_func.sdc
  views    build/kit/views.json
  layer_rc build/kit/rc/layer_rc.tcl
  out      build/checks/sram_pin_slew
  threads  4
  corner   ""
}

# ----------------------------------------------------------------------------
# One openroad session per corner
# ----------------------------------------------------------------------------

if {![check_in_openroad]} {
  if {[catch {check_arguments $defaults $argv} options] || [llength [dict get $options positional]] != 1} {
    puts "sram-pin-slew FAIL usage: tclsh scripts/sram_pin_slew.tcl DATABASE.odb \[-option value ...\] ($options)"
    exit 2
  }
  set database [lindex [dict get $options positional] 0]
  if {![file exists $database]} {
    puts "sram-pin-slew FAIL no database $database"
    exit 1
  }
  set out [dict get $options out]
  file delete -force $out
  file mkdir $out

  set misses {}
  set lines  {}
  foreach corner [dict get $options corners] {
    dict set options corner $corner
    set log $out/$corner.log
    set status  [check_session [info script] $options $log [dict get $options threads]]
    set rows    [check_log_lines $log "sram-row "]
    set verdict [concat [check_log_lines $log "sram-pin-slew PASS"] [check_log_lines $log "sram-pin-slew FAIL"]]
    if {$status != 0 || [llength $verdict] != 1 || [llength $rows] == 0} {
      lappend misses "the $corner session ended without a verdict (see $log)"
      continue
    }
    foreach row $rows {
      lappend lines [string range $row 9 end]
    }
    if {[string match "sram-pin-slew FAIL*" [lindex $verdict 0]]} {
      lappend misses [string range [lindex $verdict 0] 19 end]
    }
  }

  set title [format "%-8s %6s %6s %9s %9s  %-36s %s" Corner Pins Over "Max (ns)" "Limit" "Worst pin" Verdict]
  set report [open $out/sram_pin_slew.txt w]
  puts $report [join [linsert $lines 0 $title] "\n"]
  close $report
  puts [join [linsert $lines 0 $title] "\n"]

  if {[llength $misses]} {
    puts "sram-pin-slew FAIL [join $misses {; }]"
    exit 1
  }
  puts "sram-pin-slew PASS every SRAM input within [dict get $options limit] ns at [join [dict get $options corners] {, }]"
  exit 0
}

# ----------------------------------------------------------------------------
# Session of one corner
# ----------------------------------------------------------------------------

set options  [check_session_options]
set corner   [dict get $options corner]
set database [lindex [dict get $options positional] 0]
set limit    [dict get $options limit]

check_read_views $corner [dict get $options views]
check_read_design $database [dict get $options sdc] [dict get $options layer_rc]

if {[check_is_routed]} {
  set parasitics "extracted with [check_extract $corner [dict get $options out]/$corner.spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "sram-parasitics $corner: $parasitics"

# ----------------------------------------------------------------------------
# Input pins of the macros
# ----------------------------------------------------------------------------

set count 0
set over  {}
set worst 0.0
set worst_pin "none"
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.3f" [get_full_name $pin] $slew]
    }
  }
}

set verdict [expr {[llength $over] || $count == 0 ? "FAIL" : "PASS"}]
puts [format "sram-row %-8s %6d %6d %9.3f %9.3f  %-36s %s" $corner $count [llength $over] $worst $limit $worst_pin $verdict]
foreach line [lrange $over 0 19] {
  puts "sram-over $corner $line"
}

if {$count == 0} {
  puts "sram-pin-slew FAIL at $corner: no SRAM input pin found"
} elseif {[llength $over]} {
  puts [format "sram-pin-slew FAIL at %s: %d of %d SRAM input pins over %.3f ns, worst %s %.3f ns" \
          $corner [llength $over] $count $limit $worst_pin $worst]
} else {
  puts "sram-pin-slew PASS at $corner ($parasitics)"
}
