# ----------------------------------------------------------------------------
# route_eco_route.tcl
# Detailed routing of the repaired nets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]
source [file join [file dirname [info script]] route_eco_nets.tcl]

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

# Each attempt is a session of its own and starts from the database that
# the previous one left (see below).
set stem    6_eco_$::env(DSU_ECO_ROUND)
set attempt $::env(DSU_ECO_ATTEMPT)
set source  [expr {$attempt == 1 ? "${stem}_prerouted" : "${stem}_retry_[expr {$attempt - 1}]"}]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(RESULTS_DIR)/$source.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Layers, capacities, conb padding and congestion as in global routing
source [file join [file dirname [info script]] route_pre_global.tcl]

# The antenna rounds' global route of the nets with new diodes counts the
# kept wires, so the layer adjustments are left out, as in the repair
# session (route_eco.tcl). With them, the first antenna round of the run of
# c998146 stopped with GRT-0183 (heap underflow in 3D maze routing on
# u_blob_store/net29783) after disabling a clock net's wire rule, and left
# 34 antenna nets. On that round's saved route repair_antennas ran through
# without them, and stopped again with them.
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Cell cuts missing from the cell LEF
source [file join [file dirname [info script]] route_cell_cuts.tcl]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

proc eco_detailed_route {name} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES]} {
    lappend arguments -droute_end_iter $::env(DSU_ECO_ROUTE_PASSES)
  }
  tee -file $::env(LOG_DIR)/$name.log [list log_cmd detailed_route {*}$arguments]
}

# The router can stop on a pin without access point (DRT-1231), also on a
# net that repair did not touch, next to a changed cell. That net's wires
# are removed as well, and the next session routes again from the database
# written here. The router's partial wires are not written to the database.
set_thread_count $::env(DSU_ROUTE_THREADS)
if {[catch {eco_detailed_route ${stem}_route_$attempt} message]} {
  set blocked [eco_blocked_nets $::env(LOG_DIR)/${stem}_route_$attempt.log]
  set unrouted [eco_unroute $blocked]
  if {$unrouted == 0} {
    error $message
  }
  utl::warn FLW 924 "route $attempt stopped on [llength $blocked] nets without pin access, $unrouted unrouted for the next attempt"
  write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_retry_$attempt.sdc
  write_db $::env(RESULTS_DIR)/${stem}_retry_$attempt.odb
  exit 0
}
set_thread_count $::env(DSU_ECO_THREADS)

# The route is saved before the antenna rounds, so that a failed round
# costs none of it: on the third pass's block, the first round's
# repair_antennas added 2,239 diodes on 579 nets after the whole route had
# reached no violation, and its detailed route then stopped at once with
# DRT-0352 (input route guides are congested), which lost the route.
set routed_stem $::env(RESULTS_DIR)/${stem}_whole_route
write_sdc -no_timestamp $routed_stem.sdc
write_db $routed_stem.odb
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_whole_route.log

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair and routing repeat up to DSU_ECO_ANTENNA_ROUNDS times while
# check_antennas finds violations, because rerouted nets can break the rule
# again. Within this session the router routes again only around the nets
# that took diodes. A trial with shortened routing leaves routing violations
# anyway and takes no rounds. If a round fails, the route saved before it is
# the result.
grt::set_allow_congestion 1
set rounds [expr {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES] ? 0 : $::env(DSU_ECO_ANTENNA_ROUNDS)}]
if {[catch {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    eco_detailed_route ${stem}_antenna_$round
  }
} message]} {
  utl::warn FLW 935 "antenna round $round failed ($message): the route saved before it is the result"
  file copy -force $routed_stem.sdc $::env(RESULTS_DIR)/${stem}_unfilled.sdc
  file copy -force $routed_stem.odb $::env(RESULTS_DIR)/${stem}_writing.odb
  file rename -force $::env(RESULTS_DIR)/${stem}_writing.odb $::env(RESULTS_DIR)/${stem}_unfilled.odb
  file copy -force $::env(REPORTS_DIR)/${stem}_antennas_whole_route.log $::env(REPORTS_DIR)/${stem}_antennas.log
  exit 0
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# ----------------------------------------------------------------------------
# Routed result
# ----------------------------------------------------------------------------

# Fill, the placement check and extraction follow in a session of their own
# (route_fill.tcl), because the legalization padding of this session fails
# the check once fillers abut the cells, and a failure there must not cost
# the routing above.
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_unfilled.sdc
write_db $::env(RESULTS_DIR)/${stem}_writing.odb
file rename -force $::env(RESULTS_DIR)/${stem}_writing.odb $::env(RESULTS_DIR)/${stem}_unfilled.odb
