# ----------------------------------------------------------------------------
# route_fill.tcl
# Fill and extraction of the repaired route
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

set stem 6_eco_$::env(DSU_ECO_ROUND)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/${stem}_unfilled.odb
read_sdc $::env(RESULTS_DIR)/${stem}_unfilled.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(DSU_ECO_THREADS)

source [file join [file dirname [info script]] route_eco_figures.tcl]

# ----------------------------------------------------------------------------
# SRAM output nets
# ----------------------------------------------------------------------------

# Each read data bit is captured beside its pin, so the longest routed
# macro output net shows whether any of them detoured.
set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set routing  [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING"}}]
set longest  ""
set longest_length 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length 0.0
    foreach value [drt::route_layer_lengths [$net getWire]] is_routing $routing {
      if {$is_routing} {
        set length [expr {$length + $value / double($dbu)}]
      }
    }
    if {$length > $longest_length} {
      set longest        "[$inst getName]/[[$iterm getMTerm] getName] ([$net getName])"
      set longest_length $length
    }
  }
}
utl::info FLW 946 [format "longest SRAM output net %s, %.1f um routed" $longest $longest_length]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database takes its final name last, because make takes that file as
# the sign that the step is complete.
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_filled.sdc
write_db $::env(RESULTS_DIR)/${stem}_writing.odb

eco_extract $::env(RESULTS_DIR)/${stem}_writing.odb ${stem}_repaired
eco_figures "round $::env(DSU_ECO_ROUND), routed"

file rename -force $::env(RESULTS_DIR)/${stem}_writing.odb $::env(RESULTS_DIR)/${stem}_filled.odb
