# ----------------------------------------------------------------------------
# report_timing.tcl
# Slow-corner timing of a stage database, by unit
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# The report is of functional operation, with the test inputs held. A
# database with its clock tree is timed with propagated clocks.
set ::env(FLOW_TEST_PINS_FREE) 0
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE_BUILT)] && $::env(REPORT_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/$::env(REPORT_NAME)
set out [open $report_file w]

proc line {text} {
  global out
  puts $out $text
}

proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] <= 2} {
    return "(top)"
  }
  return [lindex $parts 0]
}

proc path_text {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return "$start -> $end"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clocks_kind [expr {$::clock_tree_built ? "propagated" : "ideal"}]
line "Database  $::env(CHECK_DATABASE), corner slow, placement parasitics, $clocks_kind clocks"
line ""
line [format "%-10s %10s %12s %10s" Clock "WNS (ns)" "TNS (ns)" Failing]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -sort_by_slack -slack_max 0.0 -to $clock]
  set clock_worst 0.0
  set clock_total 0.0
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$slack < $clock_worst} { set clock_worst $slack }
    set clock_total [expr {$clock_total + $slack}]
  }
  line [format "%-10s %10.3f %12.3f %10d" $name $clock_worst $clock_total [llength $paths]]
}
line ""
set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $hold_paths]} {
  set hold_path [lindex $hold_paths 0]
  line "Worst hold slack at this corner: [format %.3f [get_property $hold_path slack]] ns ([path_text $hold_path])"
}

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------

# Path objects last only until the next path search, so names are kept.

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
array set worst_slack {}
array set worst_path {}
array set worst_endpoint {}
array set failing {}
array set total {}
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
  if {![info exists worst_slack($unit)]} {
    set worst_slack($unit) $slack
    set worst_path($unit) [path_text $path_end]
    set worst_endpoint($unit) [get_full_name [get_property $path_end endpoint]]
    set failing($unit) 0
    set total($unit) 0.0
  }
  if {$slack < 0} {
    incr failing($unit)
    set total($unit) [expr {$total($unit) + $slack}]
  }
}

line ""
line "Worst setup path by unit of its endpoint"
line ""
line [format "%-22s %9s %11s %8s  %s" Unit "WNS (ns)" "TNS (ns)" Failing "Worst path"]
set units [lsort -command {apply {{a b} {
  global worst_slack
  expr {$worst_slack($a) < $worst_slack($b) ? -1 : 1}
}}} [array names worst_slack]]
foreach unit $units {
  line [format "%-22s %9.3f %11.3f %8d  %s" $unit $worst_slack($unit) $total($unit) $failing($unit) \
          $worst_path($unit)]
}

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

line ""
line "SRAM read data to capture register"
line ""
line [format "%-28s %-6s %9s  %s" Macro Port "WNS (ns)" "Worst path"]
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach macro [lsort $macros] {
  foreach port {dout0 dout1} {
    set pins [get_pins -quiet $macro/$port*]
    if {[llength $pins] == 0} {
      continue
    }
    set path_ends [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      line [format "%-28s %-6s %9s" $macro $port "no path"]
      continue
    }
    set path_end [lindex $path_ends 0]
    line [format "%-28s %-6s %9.3f  %s" $macro $port [get_property $path_end slack] [path_text $path_end]]
  }
}

# ----------------------------------------------------------------------------
# Named paths
# ----------------------------------------------------------------------------

# Each entry is a title and a pin pattern that the path must end at.
if {[info exists ::env(REPORT_NAMED_PATHS)]} {
  foreach {title pattern} $::env(REPORT_NAMED_PATHS) {
    line ""
    line "Named path: $title (to $pattern)"
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      line "  no pin matches $pattern"
      puts "report-timing FAIL named path $title: no pin matches $pattern"
      continue
    }
    set path_ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
      line "  slack [format %.3f [get_property $path_end slack]] ns  [path_text $path_end]"
    }
  }
}
close $out

# ----------------------------------------------------------------------------
# Full paths
# ----------------------------------------------------------------------------

set detail $::env(REPORTS_DIR)/[file rootname $::env(REPORT_NAME)]_paths.txt
set detail_out [open $detail w]
close $detail_out
foreach unit $units {
  set endpoint $worst_endpoint($unit)
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports $endpoint]
  }
  report_checks -path_delay max -to $pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $detail
}

puts "report-timing wrote $report_file and $detail"
