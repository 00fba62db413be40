# ----------------------------------------------------------------------------
# route_eco_route.tcl
# Detailed routing of the repaired nets, up to the whole route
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

# The whole route is the result of this stage. The antenna rounds follow in
# a session of their own (route_eco_antenna.tcl), which starts from the
# database written here, so that a stop in them costs none of the routing:
# the run of 3ee7a5d ended its session in round 1's antenna round, after
# 46 minutes of routing whose result this stage now keeps.
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_whole_route.sdc
write_db $::env(RESULTS_DIR)/${stem}_whole_writing.odb
file rename -force $::env(RESULTS_DIR)/${stem}_whole_writing.odb $::env(RESULTS_DIR)/${stem}_whole_route.odb
