# ----------------------------------------------------------------------------
# stage_margins.tcl
# Stage slack less its margin against routed slack
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/stage_margins.tcl RESULTS_DIR [-routed 6_final.odb]
#          [-table flow/lib/margins.tcl] [-spef FILE] [-out DIR]

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib check_session.tcl]

set defaults {
  routed   6_final.odb
  table    flow/lib/margins.tcl
  spef     ""
  corner   slow
  sdc      constraints/dsu_func.sdc
  views    build/kit/views.json
  layer_rc build/kit/rc/layer_rc.tcl
  out      build/checks/stage_margins
  threads  4
  stage    ""
  database ""
  estimate ""
  clocks   ""
}

# ----------------------------------------------------------------------------
# One openroad session per stage
# ----------------------------------------------------------------------------

if {![check_in_openroad]} {
  if {[catch {check_arguments $defaults $argv} options] || [llength [dict get $options positional]] != 1} {
    puts "stage-margins FAIL usage: tclsh scripts/stage_margins.tcl RESULTS_DIR \[-option value ...\] ($options)"
    exit 2
  }
  set results [lindex [dict get $options positional] 0]
  set out [dict get $options out]
  file delete -force $out
  file mkdir $out

  if {[catch {source [dict get $options table]} message] || ![info exists stage_margins]} {
    puts "stage-margins FAIL no margin table in [dict get $options table]"
    exit 1
  }

  # The routed database is extracted, every other stage has its own estimate
  set sessions {}
  foreach {stage database estimate clocks margin} $stage_margins {
    lappend sessions $stage $database $estimate $clocks
  }
  lappend sessions routed [dict get $options routed] extracted propagated

  set misses {}
  foreach {stage database estimate clocks} $sessions {
    if {![file exists $results/$database]} {
      lappend misses "no $stage database $results/$database"
      continue
    }
    dict set options stage    $stage
    dict set options database $results/$database
    dict set options estimate $estimate
    dict set options clocks   $clocks
    set log $out/$stage.log
    set status [check_session [info script] $options $log [dict get $options threads]]
    set line [check_log_lines $log "stage-slack $stage "]
    if {$status != 0 || [llength $line] != 1} {
      lappend misses "the $stage session gave no slack (see $log)"
      continue
    }
    set slack($stage) [lindex [lindex $line 0] 2]
  }

  # Table
  set format "%-10s %-13s %-15s %-10s %9s %9s %9s %9s  %s"
  set lines [list [format $format Stage Database Parasitics Clocks "WNS (ns)" "Margin" "Less" "Routed" Verdict]]
  foreach {stage database estimate clocks margin} $stage_margins {
    if {![info exists slack($stage)] || ![info exists slack(routed)]} {
      set measured -
      if {[info exists slack($stage)]} {
        set measured [format %.3f $slack($stage)]
      }
      lappend lines [format $format $stage $database $estimate $clocks $measured [format %.3f $margin] - - -]
      continue
    }
    set less [expr {$slack($stage) - $margin}]
    set verdict PASS
    if {$less > $slack(routed)} {
      set verdict FAIL
      lappend misses [format "%s slack %.3f less margin %.3f is %.3f, above the routed %.3f" \
                        $stage $slack($stage) $margin $less $slack(routed)]
    }
    lappend lines [format "%-10s %-13s %-15s %-10s %9.3f %9.3f %9.3f %9.3f  %s" $stage $database $estimate \
                     $clocks $slack($stage) $margin $less $slack(routed) $verdict]
  }
  set report [open $out/stage_margins.txt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]

  if {[llength $misses]} {
    puts "stage-margins FAIL [join $misses {; }]"
    exit 1
  }
  puts [format "stage-margins PASS every stage less its margin is at or below the routed slack %.3f ns" $slack(routed)]
  exit 0
}

# ----------------------------------------------------------------------------
# Session of one stage
# ----------------------------------------------------------------------------

set options  [check_session_options]
set corner   [dict get $options corner]
set stage    [dict get $options stage]
set estimate [dict get $options estimate]

check_read_views $corner [dict get $options views]
read_db [dict get $options database]
source [dict get $options layer_rc]

set ::clock_tree_built [expr {[dict get $options clocks] eq "propagated"}]
set ::env(FLOW_TEST_PINS_FREE) 0
read_sdc [dict get $options sdc]

switch -- $estimate {
  none            {}
  placement       { estimate_parasitics -placement }
  global_routing  {
    if {![grt::have_routes]} {
      puts "stage-margins FAIL [dict get $options database] holds no global routes"
      exit 0
    }
    estimate_parasitics -global_routing
  }
  extracted {
    if {[dict get $options spef] ne ""} {
      read_spef -corner $corner [dict get $options spef]
    } elseif {[check_is_routed]} {
      check_extract $corner [dict get $options out]/$corner.spef
    } else {
      puts "stage-margins FAIL [dict get $options database] has no routed wires"
      exit 0
    }
  }
  default {
    puts "stage-margins FAIL unknown parasitics $estimate for stage $stage"
    exit 0
  }
}

# Recovery checks on the reset tree are left out, since the figure is the
# worst setup slack.
set worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
  if {![string match *recovery* [$path_end check_role]]} {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
if {$worst eq ""} {
  puts "stage-margins FAIL no setup path in [dict get $options database]"
  exit 0
}
puts [format "stage-slack %s %.4f" $stage $worst]
