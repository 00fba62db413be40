# ----------------------------------------------------------------------------
# route_eco_ties.tcl
# Tie cells moved beside their loads
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_eco_nets.tcl]
source [file join [file dirname [info script]] route_eco_macro.tcl]

# The placement leaves the tie cells of the SRAM write masks and constant
# address and data bits up to 1.4 mm from their pins. On the repaired block
# of the detour trial (runs/eco_detours.rst), 40 of the 126 tie loads lay
# over 20 um from their tie cell, 30 of them over 300 um. Those wires took
# up to 57 antenna diodes and SRAM input buffers, and broke the SRAM pins'
# transition limit (u_table_scan_0 wmask0[0], 0.58 ns against 0.50). Each
# such tie cell moves beside its load before the repair, and its diodes,
# wires and guides go, so that the repair's global route lays a short net.
#
# This runs in a session of its own, ahead of the repair's first round.
# Removing the diodes in the repair's own session crashed repair_antennas
# there (signal 11 in RepairAntennas::setDiodeLoc).
set source $::env(DSU_ECO_SOURCE)
set stem   $::env(RESULTS_DIR)/6_eco_0_ties
read_db {*}[hier_options] $source.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_master sky130_fd_sc_hd__conb_1
set tie_distance 20.0

# Tie cells with one load out of reach
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master} {
    lappend ties $inst
  }
}

set moved {}
set diodes_removed 0
foreach inst $ties {
  set loads  {}
  set diodes {}
  set nets   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $cell
      } else {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] != 1} {
    continue
  }

  set load [lindex $loads 0]
  set box  [$load getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set tie [$inst getBBox]
  set gap [expr {abs(([$tie xMin] + [$tie xMax]) / 2.0 / $dbu - $x)
                 + abs(([$tie yMin] + [$tie yMax]) / 2.0 / $dbu - $y)}]
  if {$gap <= $tie_distance} {
    continue
  }

  if {[string match BLOCK* [[[$load getInst] getMaster] getType]]} {
    lassign [eco_macro_pin_location $load 3.0] x y
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr diodes_removed
  }
  eco_unroute $nets
  foreach net $nets {
    $net clearGuides
  }
  lappend moved $inst
}
utl::info FLW 963 "[llength $moved] tie cells moved beside their loads, $diodes_removed diodes removed"

# repair_antennas names its diodes ANTENNA_ and a count, and crashed in the
# repair's session (signal 11 in RepairAntennas::setDiodeLoc) once diodes
# had been removed, on the same database with the remaining diodes still
# numbered up to the old count. The remaining diodes therefore take names
# outside that pattern.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    $inst rename ANTENNA_${number}_kept
    incr renamed
  }
}
utl::info FLW 965 "$renamed remaining diodes renamed"

# Legalization of the moved cells only
remove_fillers
set_placement_padding -masters $tie_master -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $moved {
  set box [$inst getBBox]
  utl::info FLW 964 [format "%s at %.2f %.2f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $stem.writing.odb
file rename -force $stem.writing.odb $stem.odb

# The constraints are written anew, after the database, so that make
# dates them with it.
set handle [open $source.sdc]
set constraints [read $handle]
close $handle
set handle [open $stem.sdc w]
puts -nonewline $handle $constraints
close $handle
