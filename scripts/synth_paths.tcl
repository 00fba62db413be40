# ----------------------------------------------------------------------------
# synth_paths.tcl
# Worst setup paths of one unit after synthesis
# ----------------------------------------------------------------------------
#
# Usage: tclsh scripts/synth_paths.tcl RESULTS_DIR [-unit u_de2000] [-paths 20]
#          [-focus PATTERNS] [-margin 3.5] [-wire 0.003] [-out FILE]

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib check_session.tcl]

set defaults {
  database 1_synth.odb
  sdc      constraints/dsu_func.sdc
  views    build/kit/views.json
  unit     u_de2000
  focus    {u_de2000/stage16_mean_base* u_de2000/stage16_hue_difference*}
  paths    20
  margin   3.5
  wire     0.003
  out      ""
  threads  1
}

# ----------------------------------------------------------------------------
# Outer run
# ----------------------------------------------------------------------------

if {![check_in_openroad]} {
  if {[catch {check_arguments $defaults $argv} options] || [llength [dict get $options positional]] != 1} {
    puts "synth-paths FAIL usage: tclsh scripts/synth_paths.tcl RESULTS_DIR \[-option value ...\] ($options)"
    exit 2
  }
  set results [lindex [dict get $options positional] 0]
  if {[dict get $options out] eq ""} {
    dict set options out build/checks/synth_paths/[file tail $results].txt
  }
  set out [dict get $options out]
  file mkdir [file dirname $out]
  set log [file rootname $out].log
  set status [check_session [info script] $options $log [dict get $options threads]]
  set lines [check_log_lines $log "synth-paths "]
  if {$status != 0 || [llength $lines] == 0} {
    puts "synth-paths FAIL the timing session stopped (see $log)"
    exit 1
  }
  puts [join $lines "\n"]
  exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set options [check_session_options]
set results  [lindex [dict get $options positional] 0]
set unit     [dict get $options unit]
set focus    [dict get $options focus]
set count    [dict get $options paths]
set margin   [dict get $options margin]
set wire     [dict get $options wire]

check_read_views slow [dict get $options views]
read_db $results/[dict get $options database]

# Functional mode with ideal clocks, as the flow's synthesis stage is judged
set ::env(FLOW_TEST_PINS_FREE) 0
read_sdc [dict get $options sdc]

set report [open [dict get $options out] w]

proc line {text} {
  global report
  puts $report $text
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells(all) 0
set cells(unit) 0
set area(all) 0.0
set area(unit) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
  incr cells(all)
  set area(all) [expr {$area(all) + $size}]
  if {[string match $unit/* [$inst getName]]} {
    incr cells(unit)
    set area(unit) [expr {$area(unit) + $size}]
  }
}

line "Database $results/[dict get $options database], corner slow, ideal clocks"
line ""
line [format "%-12s %10s %14s" Cells Count "Area (um2)"]
line [format "%-12s %10d %14.0f" $unit $cells(unit) $area(unit)]
line [format "%-12s %10d %14.0f" block $cells(all) $area(all)]
puts "synth-paths cells $unit $cells(unit) [format %.0f $area(unit)] block $cells(all) [format %.0f $area(all)]"

# ----------------------------------------------------------------------------
# Endpoints of the unit
# ----------------------------------------------------------------------------

set endpoints {}
set focus_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[string match $unit/* $name]} {
    lappend endpoints $pin
  }
  foreach pattern $focus {
    if {[string match $pattern $name]} {
      lappend focus_pins $pin
    }
  }
}

# Cells on a path, launch register left out
proc path_cells {path_end} {
  set chain {}
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {$first} {
      set first 0
      continue
    }
    set name [get_property [get_cells -of_objects $pin] ref_name]
    lappend chain [string map {sky130_fd_sc_hd__ ""} $name]
  }
  return $chain
}

# Runs of one cell written once with their length
proc chain_text {chain} {
  set words {}
  set previous ""
  set run 0
  foreach cell [concat $chain {{}}] {
    if {$cell eq $previous} {
      incr run
      continue
    }
    if {$previous ne ""} {
      lappend words [expr {$run > 1 ? "${previous}*$run" : $previous}]
    }
    set previous $cell
    set run 1
  }
  return [join $words " "]
}

# ----------------------------------------------------------------------------
# Paths under each load
# ----------------------------------------------------------------------------

# Path objects last only until the next search, so each table is written
# from one search.
proc report_unit {load} {
  global endpoints focus_pins focus count margin unit
  set paths [find_timing_paths -path_delay max -to $endpoints -group_path_count $count \
               -endpoint_path_count 1 -sort_by_slack]
  line ""
  line "Worst $count setup paths of $unit, loads: $load"
  line ""
  line [format "%3s %9s %9s %6s %5s  %s" "" "Slack" "Arrival" Depth maj3 "Startpoint -> endpoint"]
  set chains {}
  set index 0
  set worst ""
  foreach path_end $paths {
    incr index
    set chain [path_cells $path_end]
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {$worst eq ""} {
      set worst $slack
      set worst_depth [llength $chain]
      set worst_maj3 [llength [lsearch -all $chain maj3_*]]
      set worst_end [get_full_name [get_property $path_end endpoint]]
    }
    line [format "%3d %9.3f %9.3f %6d %5d  %s -> %s" $index $slack \
            $arrival [llength $chain] [llength [lsearch -all $chain maj3_*]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    lappend chains [format "%3d  %s" $index [chain_text $chain]]
  }
  line ""
  line "Cell chains, launch register left out"
  line ""
  foreach text $chains {
    line $text
  }

  set failing [llength [find_timing_paths -path_delay max -to $endpoints -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0.0]]
  set short_paths [find_timing_paths -path_delay max -to $endpoints -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $margin]
  set short [llength $short_paths]
  line ""
  line [format "Endpoints of %s: %d, under 0 ns: %d, under the %.1f ns margin: %d" \
          $unit [llength $endpoints] $failing $margin $short]

  # Endpoints under the margin by the instance below the unit
  array set parts {}
  foreach path_end $short_paths {
    set names [split [get_full_name [get_property $path_end endpoint]] /]
    set part [expr {[llength $names] > 3 ? [lindex $names 1] : "(own registers)"}]
    if {![info exists parts($part)]} {
      set parts($part) 0
    }
    incr parts($part)
  }
  foreach part [lsort [array names parts]] {
    line [format "  %-24s %6d" $part $parts($part)]
  }
  puts [format "synth-paths %s worst %.3f depth %d maj3 %d failing %d under-margin %d end %s" \
          $load $worst $worst_depth $worst_maj3 $failing $short $worst_end]

  # Worst path into the watched registers
  set path_end [lindex [find_timing_paths -path_delay max -to $focus_pins -group_path_count 1 \
                          -endpoint_path_count 1 -sort_by_slack] 0]
  set chain [path_cells $path_end]
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  set ends "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  line ""
  line [format "Worst path to %s: slack %.3f, arrival %.3f, depth %d, maj3 %d" [join $focus ", "] $slack $arrival \
          [llength $chain] [llength [lsearch -all $chain maj3_*]]]
  line "  $ends"
  line "  [chain_text $chain]"
  puts [format "synth-paths %s focus %.3f depth %d maj3 %d end %s" $load $slack [llength $chain] \
          [llength [lsearch -all $chain maj3_*]] [get_full_name [get_property $path_end endpoint]]]
}

report_unit "pins only"

# Every load pin adds wire, and the default is a routed block's extracted
# wire capacitance over its load pins. Nets of high fanout get far too much,
# since placement buffers them.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  set_load [expr {$wire * $fanout}] [get_nets [$net getName]]
}
report_unit [format "pins and %.1f fF per load pin" [expr {$wire * 1000}]]

close $report
