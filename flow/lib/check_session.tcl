# ----------------------------------------------------------------------------
# check_session.tcl
# Corner sessions for the project's own timing checks
# ----------------------------------------------------------------------------

package require json

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# Options are -name value pairs over a dictionary of defaults, and every
# other word is a positional argument.
proc check_arguments {defaults words} {
  set options $defaults
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      set name [string range $word 1 end]
      if {![dict exists $defaults $name]} {
        error "unknown option $word; known: [join [lmap key [dict keys $defaults] {string cat - $key}]]"
      }
      incr index
      if {$index >= [llength $words]} {
        error "option $word needs a value"
      }
      dict set options $name [lindex $words $index]
    } else {
      lappend positional $word
    }
  }
  dict set options positional $positional
  return $options
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# openroad takes no script arguments, so a script runs itself again inside
# openroad with its options in the environment.
proc check_in_openroad {} {
  return [expr {[info commands ord::get_db] ne ""}]
}

# A session that hangs is cut after two hours and counts as failed.
proc check_session {script options log threads} {
  set ::env(CHECK_OPTIONS) $options
  set status [catch {exec timeout 7200 openroad -exit -no_init -no_splash -threads $threads $script >& $log}]
  unset ::env(CHECK_OPTIONS)
  return $status
}

proc check_session_options {} {
  if {![info exists ::env(CHECK_OPTIONS)]} {
    error "CHECK_OPTIONS is not set; run the script with tclsh"
  }
  return $::env(CHECK_OPTIONS)
}

# Lines of a session log that start with a prefix
proc check_log_lines {log prefix} {
  set lines {}
  if {![file exists $log]} {
    return $lines
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[string match "$prefix*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------

# Corner roles of the kit set-up and the extraction rules that go with them
array set check_rules {
  slow    max
  fast    min
  typical nom
}

proc check_rules_file {corner} {
  global check_rules
  set root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
  return $root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$check_rules($corner).calibre
}

# Cells of the corner's own role, macros by the views they have
proc check_read_views {corner views_file} {
  set handle [open $views_file]
  set views [json::json2dict [read $handle]]
  close $handle

  define_corners $corner
  set count 0
  foreach view [dict get $views liberty] {
    if {[dict get $view role] eq $corner || [dict get $view kind] eq "macro"} {
      read_liberty -corner $corner [dict get $view path]
      incr count
    }
  }
  if {$count == 0} {
    error "$views_file has no liberty of the $corner corner"
  }
}

# The committed SDC is read with the tree built and the test inputs held,
# as sign-off reads the functional mode.
proc check_read_design {database sdc layer_rc} {
  read_db $database
  source $layer_rc
  set ::clock_tree_built 1
  set ::env(FLOW_TEST_PINS_FREE) 0
  read_sdc $sdc
}

proc check_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extraction goes through a SPEF file, which the timer then reads.
proc check_extract {corner spef} {
  set rules [check_rules_file $corner]
  if {![file exists $rules]} {
    error "no extraction rules $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner $corner $spef
  return [file tail $rules]
}
