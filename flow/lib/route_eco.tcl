# ----------------------------------------------------------------------------
# route_eco.tcl
# Post-route timing and electrical repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]
source [file join [file dirname [info script]] route_eco_nets.tcl]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# The first round repairs the base route, and each later round the route of
# the round before it, on which every net is extracted.
set stem   6_eco_$::env(DSU_ECO_ROUND)
set source $::env(DSU_ECO_SOURCE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $source.odb
read_sdc $source.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(DSU_ECO_THREADS)

set block [ord::get_db_block]
if {![check_is_routed]} {
  utl::error FLW 920 "$source.odb has no routed signal net"
}

# Base route guides
set base_guides [eco_guides]

# Layers, capacities, conb padding and congestion as in global routing
source [file join [file dirname [info script]] route_pre_global.tcl]

# The layer adjustments of global routing (route_pre_global.tcl) hold back
# tracks for the detailed router's detours on a block without wires. Here
# the kept wires are already taken out, so the adjustments would count the
# same crowding twice: on the second round's prerouted database of the run
# of 7751ef4, with the adjustments kept, the 2,006 changed nets took 281,672
# um of guides for 200,855 um of pin spans, 50 extra passes left 9 cells
# over capacity, 22 nets took more than five times their span, and
# u_de2000/u_tw/_0367_ took 331 um for 75. With no adjustment the same nets
# took 241,403 um with no overflow, none took five times its span, and
# _0367_ took 76 um (runs/eco_detours.rst).
#
# The antenna repair below routes its nets globally too, and with the
# adjustments it stopped the second round of the run of c998146 with
# GRT-0183 (heap underflow in 3D maze routing), so they are left out for
# the whole session.
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}

# The tree's wire rules are taken off for the repair's global routes. With
# the adjustments already at 0, round 1 of the run of 3ee7a5d stopped in
# its antenna repair with GRT-0183 on u_blob_store/net31120, right after
# the router had disabled the rule of clknet_5_22_0_clk_px_regs. Wires in
# place keep their width and spacing, and only wires routed again take the
# default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ----------------------------------------------------------------------------
# Figures and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_eco_figures.tcl]

eco_extract $source.odb ${stem}_routed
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
set antenna_report $::env(REPORTS_DIR)/${stem}_antennas_routed.log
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
# wires and therefore had no global route; the changed nets are routed
# globally after legalization instead.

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
eco_read_spef ${stem}_routed
eco_figures "extracted, estimate set"

repair_design_helper
eco_figures "after repair_design"

# The last round repairs slew and capacitance alone (DSU_ECO_TIMING_REPAIR
# 0), so that it changes only the nets over their limits. In the repair of
# 3ee7a5d, round 2's setup repair changed 657 nets, their global route kept
# 11 overflows, and the detours left 131 slew pins at ss that no later step
# saw.
if {![env_var_equals DSU_ECO_TIMING_REPAIR 0]} {
  repair_timing_helper -setup
  eco_figures "after setup repair"

  repair_timing_helper -hold
  eco_figures "after hold repair"
}

# Where DSU_ECO_CLOCK_SKEW gives a register skew target, the round repairs
# the clk_px register spread on the extracted tree (route_eco_clock.tcl).
if {[env_var_exists_and_non_empty DSU_ECO_CLOCK_SKEW]} {
  source [file join [file dirname [info script]] route_eco_clock.tcl]
  eco_clock_skew clk_px $::env(DSU_ECO_CLOCK_SKEW) 30
  eco_figures "after skew repair"
}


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

# The check leaves out the global padding, which only new and resized cells
# were legalized with, and keeps the conb_1 padding. In the second round the
# first round's antenna diodes abutted three conb_1 cells, and every cell
# was legalized again.
set_placement_padding -global -left 0 -right 0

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

# A net is counted as changed when the set of cell pins on it changed (a pin
# added, removed or moved to another net), or when a cell on it is new,
# resized, moved or turned, since its pin shapes then lie elsewhere. A net
# whose cells and pins are all as they were keeps its wires, even where a
# cell on it changed on another pin. On the second round of the run of
# 7751ef4 the rule before this one counted every net of a changed cell
# (2,125 nets), and u_de2000/u_tw/_0367_, whose cells kept their masters
# and places, was routed again from 16 guide boxes to 51 and from 0.018 to
# 0.127 pF.
proc eco_net_pins {cells} {
  set pins [dict create]
  dict for {name state} $cells {
    foreach {pin net} [lindex $state 1] {
      dict lappend pins $net $name/$pin
    }
  }
  return $pins
}

proc eco_touched_nets {original} {
  set block   [ord::get_db_block]
  set current [eco_snapshot]
  set before  [eco_net_pins $original]
  set after   [eco_net_pins $current]
  set names   [dict create]
  dict for {net pins} $after {
    if {![dict exists $before $net] || [lsort [dict get $before $net]] ne [lsort $pins]} {
      dict set names $net 1
      continue
    }
    foreach pin $pins {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $original $cell]
          || [lindex [dict get $original $cell] 0] ne [lindex [dict get $current $cell] 0]} {
        dict set names $net 1
        break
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

# Only the changed nets lose their wires. The whole route that the repair
# ran before gave every net a new global route, and the labeler nets that
# detour round its hot spot then took other detours than those the repair
# was timed on: on the route of 7ba1a42 the repair's -0.301 ns read
# -5.047 ns once routed again.
utl::info FLW 934 "wires of [eco_unroute $touched] changed nets removed"

# The global router routes only the nets without wires and takes the tracks
# of the kept wires out of each cell's capacity. The kept nets then take back
# the guides of the base route, so that detailed routing can move them within
# those where a new cell or wire needs room. The layer adjustments are off
# (above).
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
set changed [dict create]
foreach net $touched {
  dict set changed [$net getName] 1
}
utl::info FLW 962 "base guides restored on [eco_restore_guides $base_guides $changed] unchanged nets"

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

# Detailed routing runs in sessions of its own (route_eco_route.tcl). The
# router keeps its state from one call to the next within a session: on the
# route of 45e247e, a call after one that stopped on a pin without access
# point began with the stopped call's 11,109 violations and stalled at
# about 11,000. On the route of 7ba1a42 a new session after such a stop
# routed clean.
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_prerouted.sdc
write_db $::env(RESULTS_DIR)/${stem}_writing.odb
file rename -force $::env(RESULTS_DIR)/${stem}_writing.odb $::env(RESULTS_DIR)/${stem}_prerouted.odb
