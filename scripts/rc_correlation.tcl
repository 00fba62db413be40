# ----------------------------------------------------------------------------
# rc_correlation.tcl
# Pre-route wire estimate against extraction on worst paths
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/rc_correlation.tcl ROUTED.odb [-paths 500]
#          [-capacitance_pct 10] [-delay_pct 3] [-spef FILE] [-out DIR]

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib check_session.tcl]

set defaults {
  paths           500
  capacitance_pct 10.0
  delay_pct       3.0
  spef            ""
  corner          slow
  sdc             constraints/dsu_func.sdc
  views           build/kit/views.json
  layer_rc        build/kit/rc/layer_rc.tcl
  out             build/checks/rc_correlation
  threads         4
  worst           20
}

# ----------------------------------------------------------------------------
# Launcher
# ----------------------------------------------------------------------------

if {![check_in_openroad]} {
  if {[catch {check_arguments $defaults $argv} options] || [llength [dict get $options positional]] != 1} {
    puts "rc-correlation FAIL usage: tclsh scripts/rc_correlation.tcl ROUTED.odb \[-option value ...\] ($options)"
    exit 2
  }
  set database [lindex [dict get $options positional] 0]
  if {![file exists $database]} {
    puts "rc-correlation FAIL no database $database"
    exit 1
  }
  set out [dict get $options out]
  file delete -force $out
  file mkdir $out

  set log $out/session.log
  set status [check_session [info script] $options $log [dict get $options threads]]
  foreach line [check_log_lines $log "rc-row "] {
    puts [string range $line 7 end]
  }
  set verdict [concat [check_log_lines $log "rc-correlation PASS"] [check_log_lines $log "rc-correlation FAIL"]]
  if {$status != 0 || [llength $verdict] != 1} {
    puts "rc-correlation FAIL the session ended without a verdict (see $log)"
    exit 1
  }
  puts [lindex $verdict 0]
  exit [string match "rc-correlation FAIL*" [lindex $verdict 0]]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set options  [check_session_options]
set corner   [dict get $options corner]
set database [lindex [dict get $options positional] 0]
set out      [dict get $options out]

check_read_views $corner [dict get $options views]
check_read_design $database [dict get $options sdc] [dict get $options layer_rc]
set scene [sta::cmd_scene]

if {![check_is_routed]} {
  puts "rc-correlation FAIL $database has no routed wires"
  exit 0
}

# Path ends last only until the timer is asked again, so each is copied
# into names and numbers at once.
proc path_record {path_end} {
  set pins {}
  set names {}
  set nets {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend pins $pin
    lappend names [get_full_name $pin]
    lappend arrivals [get_property $point arrival]
    set is_port   [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {(!$is_port && $direction eq "output") || ($is_port && $direction eq "input")} {
      # A top-level port's pin returns no net through -of_objects; the
      # port's net carries its name.
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        set net [get_nets -quiet [get_full_name $pin]]
      }
      if {$net eq "" || $net eq "NULL"} {
        error "no net at [get_full_name $pin]"
      }
      lappend nets $net
    }
  }
  set launch ""
  if {![get_property [lindex $pins 0] is_port]} {
    set full  [lreverse [[$path_end path] pins]]
    set index [lsearch -exact [lmap pin $full {get_full_name $pin}] [lindex $names 0]]
    if {$index < 1} {
      error "no launching clock pin before [lindex $names 0]"
    }
    set launch [lindex $full [expr {$index - 1}]]
  }
  return [dict create pins $pins names $names nets [lsort -unique $nets] arrivals $arrivals launch $launch \
            slack [get_property $path_end slack]]
}

# Data path delay counts from the launching clock pin, or from the port
# where a path starts at an input, so that neither the clock tree nor an
# input delay dilutes the comparison.
proc path_delay {record} {
  set end [lindex [dict get $record arrivals] end]
  if {[dict get $record launch] eq ""} {
    return [expr {$end - [lindex [dict get $record arrivals] 0]}]
  }
  return [expr {$end - [get_property [dict get $record launch] arrival_max_rise]}]
}

# Wire capacitance in fF of the nets that the path's drivers drive
proc path_capacitance {nets} {
  global scene
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [$net wire_capacitance $scene max] * 1e15}]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Extraction and the worst paths
# ----------------------------------------------------------------------------

if {[dict get $options spef] ne ""} {
  read_spef -corner $corner [dict get $options spef]
  set source "SPEF [file tail [dict get $options spef]]"
} else {
  set source "extraction with [check_extract $corner $out/$corner.spef]"
}

set path_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [dict get $options paths] \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {![string match *recovery* [$path_end check_role]]} {
    lappend path_ends $path_end
  }
}
set path_ends [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $path_ends] 0 [expr {[dict get $options paths] - 1}]]

set paths [lmap path_end $path_ends {path_record $path_end}]
set paths [lmap path $paths {dict set path delay [path_delay $path]}]
set paths [lmap path $paths {dict set path capacitance [path_capacitance [dict get $path nets]]}]
set extracted_total [tcl::mathop::+ {*}[lmap path $paths {dict get $path capacitance}]]

# ----------------------------------------------------------------------------
# Placement estimate of the same paths
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set estimate_total 0.0

set rows {}
set capacitance_misses 0
set delay_misses 0
set outside 0
foreach path $paths {
  set pins  [dict get $path pins]
  set names [dict get $path names]
  set throughs {}
  foreach pin [lrange $pins 1 end-1] {
    lappend throughs -through $pin
  }
  set again [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$throughs -to [lindex $pins end] \
               -group_path_count 1]
  if {[llength $again] != 1} {
    puts "rc-correlation FAIL the estimate has no path [lindex $names 0] to [lindex $names end]"
    exit 0
  }
  set again [path_record [lindex $again 0]]
  if {[dict get $again names] ne $names} {
    puts "rc-correlation FAIL the estimate timed another path from [lindex $names 0] to [lindex $names end]"
    exit 0
  }

  set estimate_delay [path_delay $again]
  set estimate_capacitance [path_capacitance [dict get $path nets]]
  set estimate_total [expr {$estimate_total + $estimate_capacitance}]
  set extracted_delay [dict get $path delay]
  set extracted_capacitance [dict get $path capacitance]

  set capacitance_error [expr {$extracted_capacitance > 0 ?
    100.0 * ($estimate_capacitance - $extracted_capacitance) / $extracted_capacitance : 0.0}]
  set delay_error [expr {100.0 * ($estimate_delay - $extracted_delay) / $extracted_delay}]
  set capacitance_share [expr {abs($capacitance_error) / [dict get $options capacitance_pct]}]
  set delay_share [expr {abs($delay_error) / [dict get $options delay_pct]}]
  if {$capacitance_share > 1.0} {
    incr capacitance_misses
  }
  if {$delay_share > 1.0} {
    incr delay_misses
  }
  if {$capacitance_share > 1.0 || $delay_share > 1.0} {
    incr outside
  }
  lappend rows [list [dict get $path slack] $extracted_capacitance $estimate_capacitance $capacitance_error \
                  $extracted_delay $estimate_delay $delay_error [lindex $names 0] [lindex $names end] \
                  [expr {max($capacitance_share, $delay_share)}]]
}

if {$estimate_total == $extracted_total} {
  puts "rc-correlation FAIL the placement estimate left the extracted parasitics in place"
  exit 0
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%8s %10s %10s %8s %10s %10s %8s  %s"
set title [format $format "Slack" "Cext (fF)" "Cest (fF)" "dC (%)" "Dext (ns)" "Dest (ns)" "dD (%)" "Path"]
set report [open $out/paths.txt w]
puts $report "Corner $corner, $source against the placement estimate"
puts $report $title
foreach row $rows {
  lassign $row slack cext cest cerr dext dest derr start end share
  puts $report [format "%8.3f %10.2f %10.2f %8.2f %10.3f %10.3f %8.2f  %s -> %s" \
                  $slack $cext $cest $cerr $dext $dest $derr $start $end]
}
close $report

# Worst offenders by either measure, each against its own bound
set ranked [lsort -real -decreasing -index 9 $rows]
puts "rc-row $title"
foreach row [lrange $ranked 0 [expr {[dict get $options worst] - 1}]] {
  lassign $row slack cext cest cerr dext dest derr start end share
  puts [format "rc-row %8.3f %10.2f %10.2f %8.2f %10.3f %10.3f %8.2f  %s -> %s" \
          $slack $cext $cest $cerr $dext $dest $derr $start $end]
}

set worst_capacitance [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 3])}}]]
set worst_delay       [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 6])}}]]
set summary [format "%d over %.0f%% on wire capacitance (worst %.1f%%), %d over %.0f%% on delay (worst %.1f%%), table %s" \
  $capacitance_misses [dict get $options capacitance_pct] $worst_capacitance \
  $delay_misses [dict get $options delay_pct] $worst_delay $out/paths.txt]
if {[llength $rows] < [dict get $options paths]} {
  puts "rc-correlation FAIL only [llength $rows] of [dict get $options paths] paths found at $corner: $summary"
} elseif {$outside} {
  puts "rc-correlation FAIL $outside of [llength $rows] paths at $corner outside the bounds: $summary"
} else {
  puts "rc-correlation PASS [llength $rows] paths at $corner within the bounds: $summary"
}
