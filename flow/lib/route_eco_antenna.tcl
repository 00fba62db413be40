# ----------------------------------------------------------------------------
# route_eco_antenna.tcl
# Antenna rounds on the whole route of a repair round
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]

# ----------------------------------------------------------------------------
# Whole route
# ----------------------------------------------------------------------------

# The database that detailed routing left with no violation
# (route_eco_route.tcl).
set stem        6_eco_$::env(DSU_ECO_ROUND)
set routed_stem $::env(RESULTS_DIR)/${stem}_whole_route

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $routed_stem.odb
read_sdc $routed_stem.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(DSU_ECO_THREADS)

set block [ord::get_db_block]
if {![check_is_routed]} {
  utl::error FLW 937 "$routed_stem.odb has no routed signal net"
}

# Layers, capacities, conb padding and congestion as in global routing, and
# no layer adjustment, as in the routing session (route_eco_route.tcl):
# repair_antennas routes the nets with new diodes globally around the kept
# wires.
source [file join [file dirname [info script]] route_pre_global.tcl]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Cell cuts missing from the cell LEF (already on the masters saved with the
# database, so none are added twice)
source [file join [file dirname [info script]] route_cell_cuts.tcl]

proc eco_detailed_route {name} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES]} {
    lappend arguments -droute_end_iter $::env(DSU_ECO_ROUTE_PASSES)
  }
  tee -file $::env(LOG_DIR)/$name.log [list log_cmd detailed_route {*}$arguments]
}

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_whole_route.log

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair and routing repeat up to DSU_ECO_ANTENNA_ROUNDS times while
# check_antennas finds violations, because rerouted nets can break the rule
# again. Within this session the router routes again only around the nets
# that took diodes. A trial with shortened routing leaves routing violations
# anyway and takes no rounds. If a round fails, the whole route is the
# result: on the third pass's block, the first round's repair_antennas added
# 2,239 diodes on 579 nets after the whole route had reached no violation,
# and its detailed route then stopped at once with DRT-0352 (input route
# guides are congested).
grt::set_allow_congestion 1
set rounds [expr {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES] ? 0 : $::env(DSU_ECO_ANTENNA_ROUNDS)}]
if {[catch {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    eco_detailed_route ${stem}_antenna_$round
  }
} message]} {
  utl::warn FLW 935 "antenna round $round failed ($message): the whole route is the result"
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
