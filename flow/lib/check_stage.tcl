# ----------------------------------------------------------------------------
# check_stage.tcl
# Stage gate: constraints, macro placement and supplies
# ----------------------------------------------------------------------------

set failures 0

proc stage_fail {message} {
  global failures
  puts "check-stage FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set database $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
read_db $database
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints as written
# ----------------------------------------------------------------------------

# A committed SDC is read, not the flow's copy, because write_sdc drops
# whatever matched nothing. Each mode is judged as sign-off reads it, with
# the test inputs held.
set ::env(FLOW_TEST_PINS_FREE) 0
tee -quiet -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|no .* matched|matches nothing)} $line]} {
    stage_fail "constraint matches nothing: [string trim $line]"
  }
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_lines 0
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[incr setup_lines] <= 30} {
    stage_fail "check_setup: [string trim $line]"
  }
}
if {$setup_lines > 30} {
  stage_fail "check_setup: [expr {$setup_lines - 30}] more lines in all"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  stage_fail "no macro in the database"
}

foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    stage_fail "macro $name is [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro $name lies outside the core"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    stage_fail "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      stage_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 20} {
        stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 20} {
  stage_fail "$unconnected supply pins in all are not on a supply net"
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  # Cells are not on their rows before legalisation, so only the grid and
  # the macros are judged here.
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    stage_fail "supply [$net getName]: $message"
  }
}
if {$supplies == 0} {
  stage_fail "no supply net in the database"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check-stage FAIL $failures faults in $database with $::env(CHECK_SDC)"
  exit 1
}
puts "check-stage PASS [llength $macros] macros, $supplies supply nets, $::env(CHECK_SDC) clean"
