# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay after the tree
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/clock_report.tcl DATABASE.odb [-register_skew NS]
#          [-macro_offset NS] [-latency NS] [-corners {slow fast}]
#          [-spef_slow FILE] [-spef_fast FILE] [-out DIR]

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib check_session.tcl]

set defaults {
  register_skew 0.30
  macro_offset  0.50
  latency       4.00
  corners       {slow fast}
  spef_slow     ""
  spef_fast     ""
  sdc           constraints/dsu_func.sdc
  views         build/kit/views.json
  layer_rc      build/kit/rc/layer_rc.tcl
  clocks        {clk_px clk_rec}
  out           build/checks/clock_report
  threads       4
  corner        ""
}

# ----------------------------------------------------------------------------
# One openroad session per corner
# ----------------------------------------------------------------------------

if {![check_in_openroad]} {
  if {[catch {check_arguments $defaults $argv} options] || [llength [dict get $options positional]] != 1} {
    puts "clock-report FAIL usage: tclsh scripts/clock_report.tcl DATABASE.odb \[-option value ...\] ($options)"
    exit 2
  }
  set database [lindex [dict get $options positional] 0]
  if {![file exists $database]} {
    puts "clock-report FAIL no database $database"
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
    set rows    [check_log_lines $log "clock-row "]
    set verdict [concat [check_log_lines $log "clock-report PASS"] [check_log_lines $log "clock-report FAIL"]]
    if {$status != 0 || [llength $verdict] != 1 || [llength $rows] == 0} {
      lappend misses "the $corner session ended without a verdict (see $log)"
      continue
    }
    foreach row $rows {
      lappend lines [string range $row 10 end]
    }
    if {[string match "clock-report FAIL*" [lindex $verdict 0]]} {
      lappend misses [string range [lindex $verdict 0] 18 end]
    }
  }

  set title [format "%-6s %-8s %-9s %6s %9s %9s %9s %9s %9s %9s  %s" \
    Corner Clock Sinks Count "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)" "Offset" "Limit" Verdict]
  set report [open $out/clock_report.txt w]
  puts $report [join [linsert $lines 0 $title] "\n"]
  close $report
  puts [join [linsert $lines 0 $title] "\n"]

  if {[llength $misses]} {
    puts "clock-report FAIL [join $misses {; }]"
    exit 1
  }
  puts "clock-report PASS skew, macro offset and insertion delay within limits at [join [dict get $options corners] {, }]"
  exit 0
}

# ----------------------------------------------------------------------------
# Session of one corner
# ----------------------------------------------------------------------------

set options  [check_session_options]
set corner   [dict get $options corner]
set database [lindex [dict get $options positional] 0]

check_read_views $corner [dict get $options views]
check_read_design $database [dict get $options sdc] [dict get $options layer_rc]

# Parasitics
set spef [dict get $options spef_$corner]
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {[check_is_routed]} {
  set parasitics "extracted with [check_extract $corner [dict get $options out]/$corner.spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock-parasitics $corner: $parasitics"

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Skew is the spread of late arrivals, so the derates are not counted twice.
set block  [ord::get_db_block]
set misses {}
foreach clock [dict get $options clocks] {
  set sources [get_property [get_clocks -quiet $clock] sources]
  set port [expr {[llength $sources] == 1 ? [$block findBTerm [get_full_name $sources]] : "NULL"}]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend misses "clock $clock has no source port"
    continue
  }
  set root_loads [llength [[$port getNet] getITerms]]
  if {$root_loads > 16} {
    lappend misses "$clock drives $root_loads pins from its port, so no tree is built"
  }

  set arrivals(register) {}
  set arrivals(macro)    {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "register"}]
    lappend arrivals($group) [get_property $pin arrival_max_rise]
  }

  if {[llength $arrivals(register)] == 0} {
    lappend misses "$clock reaches no register"
    continue
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals(register)] / [llength $arrivals(register)]}]

  # Macro clock pins hang on the register tree, so each is held to the
  # register mean rather than to the other macros.
  foreach group {register macro} {
    set values [lsort -real $arrivals($group)]
    if {[llength $values] == 0} {
      continue
    }
    set first [lindex $values 0]
    set last  [lindex $values end]
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew  [expr {$last - $first}]
    set offset [expr {max($last - $register_mean, $register_mean - $first)}]
    set verdict PASS
    if {$group eq "register"} {
      set measure "skew"
      set figure  $skew
      set limit   [dict get $options register_skew]
    } else {
      set measure "offset from the register mean"
      set figure  $offset
      set limit   [dict get $options macro_offset]
    }
    if {$figure > $limit} {
      lappend misses [format "%s %s %s %.3f ns over %.3f" $clock $group $measure $figure $limit]
      set verdict FAIL
    }
    if {$last > [dict get $options latency]} {
      lappend misses [format "%s %s insertion delay %.3f ns over %.3f" $clock $group $last \
                        [dict get $options latency]]
      set verdict FAIL
    }
    puts [format "clock-row %-6s %-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $corner $clock $group \
            [llength $values] $first $mean $last $skew $offset $limit $verdict]
  }
}

if {[llength $misses]} {
  puts "clock-report FAIL at $corner: [join $misses {; }]"
} else {
  puts "clock-report PASS at $corner ($parasitics)"
}
