# ----------------------------------------------------------------------------
# route_eco.tcl
# Post-route timing and electrical repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(DSU_ECO_SOURCE)/6_final.odb
read_sdc $::env(DSU_ECO_SOURCE)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(DSU_ECO_THREADS)

set block [ord::get_db_block]
if {![check_is_routed]} {
  utl::error FLW 920 "$::env(DSU_ECO_SOURCE)/6_final.odb has no routed signal net"
}

# Layers, capacities, conb padding and congestion as in global routing
source [file join [file dirname [info script]] route_pre_global.tcl]
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ----------------------------------------------------------------------------
# Figures and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_eco_figures.tcl]

eco_extract $::env(DSU_ECO_SOURCE)/6_final.odb 6_eco_routed
eco_figures "routed"

# ----------------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------------

remove_fillers

# Each cell's master, place and pin nets, so that changed cells and the nets
# on their pins can be found after repair.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] $nets]
  }
  return $cells
}

set original [eco_snapshot]

proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Antennas are repaired once on the routed wires before timing repair, so
# that the first detailed route connects the diodes with the rest and a
# whole antenna round of detailed routing (about 50 minutes here) is saved.
# Every net is routed at this point, as in the rounds after detailed
# routing below. On the second pass's routed database the repair added
# 4,399 diodes and removed the wires of the 4,341 nets that took them, so
# that the global and detailed routes below connect them. The diodes come
# after the snapshot, as new cells: repair_antennas places them without the
# legalization padding, and locked as unchanged cells they failed the
# placement check after repair (DPL-0033, four of them against an SRAM or
# a register).
source [file join [file dirname [info script]] route_eco_macro.tcl]
set antenna_report $::env(REPORTS_DIR)/6_eco_antennas_routed.log
if {[check_antennas -report_file $antenna_report]} {
  log_cmd repair_antennas -ratio_margin 30
}

# SRAM inputs whose nets broke the rule on the routed database get a buffer
# beside the macro (route_eco_macro.tcl), whatever the diodes above did. The
# nets that lose the pin lose their wires. The macros keep their place in
# the snapshot, so that their other nets keep their wires.
set macro_nets [eco_buffer_macro_pins [eco_macro_antenna_pins $antenna_report] \
                  sky130_fd_sc_hd__buf_4 2.0]
utl::info FLW 933 "[llength $macro_nets] nets off SRAM inputs, [eco_unroute $macro_nets] of them unrouted"
set current [eco_snapshot]
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    dict set original [$inst getName] [dict get $current [$inst getName]]
  }
}
unset current

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs on the placement estimate with the extraction read over it
# (below), without the global router. Kept in incremental mode beside it,
# with only the nets of failing paths unrouted and routed globally, the
# router stopped setup repair on the third pass's routed block with
# GRT-0703 (no route segment at a pin), on a net that kept its detailed
# wires and therefore had no global route; every net is routed again
# globally and in detail after legalization instead.

# The resizer estimates each net that it adds or changes from its
# parasitics source. With none set, the second pass's repair gave such nets
# the library's wire load (EST-0027): a buf_1 that repair_design added on
# u_ingress/tolerance_write drove 23 loads, which routed at 0.289 pF and a
# 5.28 ns slew, and the repaired block extracted at -5.661 ns against the
# repair's own +0.013 ns. The global-route source needs a whole global route
# for every net that repair_design checks, and routed nets have none: a
# trial on the second pass stopped at once on RSZ-0074, and gave routed
# nets no wire capacitance. The placement estimate is therefore made the
# source (Steiner trees at the calibrated per-corner wire RC), and the
# extracted values are read again over it, so that every unchanged net
# keeps them; the trial read them back to the same -0.933 ns.
log_cmd estimate_parasitics -placement
eco_read_spef 6_eco_routed
eco_figures "extracted, estimate set"

repair_design_helper
eco_figures "after repair_design"

repair_timing_helper -setup
eco_figures "after setup repair"

repair_timing_helper -hold
eco_figures "after hold repair"


# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move and
# the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
    continue
  }
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$place eq [lindex [dict get $original $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 922 "[llength $locked] unchanged cells locked for legalization"

# Where a changed cell finds no room between locked neighbours (DPL-0036),
# legalization is repeated with every cell free. More nets then lose their
# wires, but the placement stays legal.
if {[catch {log_cmd detailed_placement} message]} {
  utl::warn FLW 926 "legalization around locked cells failed ($message), repeated with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where the placement check still fails, for cells that came in before the
# snapshot was taken or sat too close together already, legalization is
# repeated once with every cell free.
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 927 "placement check after legalization failed ($message), legalization repeated with every cell free"
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Every net on a pin of a new, resized, moved or reconnected cell, and every
# net that a removed cell was on, is counted as changed.
proc eco_touched_nets {original} {
  set block   [ord::get_db_block]
  set current [eco_snapshot]
  set names   [dict create]
  dict for {name state} $current {
    if {![dict exists $original $name] || [dict get $original $name] ne $state} {
      foreach {pin net} [lindex $state 1] {
        dict set names $net 1
      }
    }
  }
  dict for {name state} $original {
    if {![dict exists $current $name]} {
      foreach {pin net} [lindex $state 1] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set touched [eco_touched_nets $original]
utl::info FLW 923 "[llength $touched] nets changed"

# The first route is a whole route, global and detailed. With the wires
# of unchanged nets kept, the repair's detailed routes of the second pass
# ended with 4,261 (third run) and 7,621 (fourth run) violations in the
# router's own report, nearly all shorts between signal nets on met1 to
# met4, and the antenna rounds after them ended at the same counts. The same
# sequence on a small block (the flow's gcd, 68 nets unrouted after repair)
# routed clean, so the cause lies in this block and has not been found. The
# base run's whole route reached no violation in 14 passes, so every signal
# net loses its wires here and is routed again as in the base run, detailed
# routing on the base route's thread count.
set signal_nets {}
foreach net [$block getNets] {
  lappend signal_nets $net
}
utl::info FLW 934 "wires of every signal net removed for a whole route: [eco_unroute $signal_nets] nets"
unset signal_nets

# Global routing as in the base run (its arguments, the capacities and
# layers of route_pre_global.tcl), on every signal net.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Antennas are repaired on the new global route as in the base run, since
# the wires of the base route, whose nets were repaired, are gone. Without
# it the closure run's whole route ended with 311 antenna nets, where the
# base route had 96.
source [file join [file dirname [info script]] route_post_global.tcl]

# ----------------------------------------------------------------------------
# Antennas and detailed routing
# ----------------------------------------------------------------------------

# The router can stop on a pin without access point (DRT-1231) on a net that
# repair did not touch, next to a changed cell. That net's wires are removed
# as well and the route is started again, at most three times.
proc eco_blocked_nets {log} {
  set block [ord::get_db_block]
  set nets  {}
  set handle [open $log]
  set lines [lsearch -all -inline [split [read $handle] "\n"] *DRT-1231*]
  close $handle
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s()'",:]+} $line] {
      set word [string trimright $word .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc eco_detailed_route {stem} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES]} {
    lappend arguments -droute_end_iter $::env(DSU_ECO_ROUTE_PASSES)
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $::env(LOG_DIR)/${stem}_$attempt.log
    if {![catch {tee -file $log [list log_cmd detailed_route {*}$arguments]} message]} {
      return
    }
    set blocked [eco_blocked_nets $log]
    if {$attempt == 4 || [llength $blocked] == 0} {
      error $message
    }
    # Nets without wires leave nothing to remove, and the same route would
    # stop again.
    set unrouted [eco_unroute $blocked]
    if {$unrouted == 0} {
      error $message
    }
    utl::warn FLW 924 "route $attempt stopped on [llength $blocked] nets without pin access, $unrouted unrouted"
  }
}

# Cell cuts missing from the cell LEF
source [file join [file dirname [info script]] route_cell_cuts.tcl]

set_thread_count $::env(DSU_ROUTE_THREADS)
eco_detailed_route 6_eco_route
set_thread_count $::env(DSU_ECO_THREADS)

# The whole route is saved before the antenna rounds, so that a failed round
# costs none of it: on the third pass's block, the first round's
# repair_antennas added 2,239 diodes on 579 nets after the whole route had
# reached no violation, and its detailed route then stopped at once with
# DRT-0352 (input route guides are congested), which lost the route.
set routed_stem $::env(RESULTS_DIR)/6_eco_whole_route
write_sdc -no_timestamp $routed_stem.sdc
write_db $routed_stem.odb
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_whole_route.log

# Antenna repair waits until every net is routed, because repair_antennas on
# a database with unrouted nets left wire pieces behind, which detailed
# routing then counted as violations before it stopped on DRT-1231. Rerouted
# nets can break the rule again, so repair and routing repeat up to
# DSU_ECO_ANTENNA_ROUNDS times while check_antennas finds violations. A
# trial with shortened routing leaves routing violations anyway and takes
# no rounds. If a round fails, the saved whole route is the result.
grt::set_allow_congestion 1
set rounds [expr {[env_var_exists_and_non_empty DSU_ECO_ROUTE_PASSES] ? 0 : $::env(DSU_ECO_ANTENNA_ROUNDS)}]
if {[catch {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    eco_detailed_route 6_eco_antenna_$round
  }
} message]} {
  utl::warn FLW 935 "antenna round $round failed ($message): the whole route saved before it is the result"
  file copy -force $routed_stem.sdc $::env(RESULTS_DIR)/6_eco_unfilled.sdc
  file copy -force $routed_stem.odb $::env(RESULTS_DIR)/6_eco_writing.odb
  file rename -force $::env(RESULTS_DIR)/6_eco_writing.odb $::env(RESULTS_DIR)/6_eco_unfilled.odb
  file copy -force $::env(REPORTS_DIR)/6_eco_antennas_whole_route.log $::env(REPORTS_DIR)/6_eco_antennas.log
  exit 0
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ----------------------------------------------------------------------------
# Routed result
# ----------------------------------------------------------------------------

# Fill, the placement check and extraction follow in a session of their own
# (route_fill.tcl), because the legalization padding of this session fails
# the check once fillers abut the cells, and a failure there must not cost
# the routing above.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_unfilled.sdc
write_db $::env(RESULTS_DIR)/6_eco_writing.odb
file rename -force $::env(RESULTS_DIR)/6_eco_writing.odb $::env(RESULTS_DIR)/6_eco_unfilled.odb
