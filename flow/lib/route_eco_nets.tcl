# ----------------------------------------------------------------------------
# route_eco_nets.tcl
# Wires and guides of repaired nets
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

proc eco_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $boxes]} {
      dict set guides [$net getName] $boxes
    }
  }
  return $guides
}

proc eco_restore_guides {guides changed} {
  set count 0
  dict for {name boxes} $guides {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      continue
    }
    $net clearGuides
    foreach box $boxes {
      lassign $box layer via_layer x_min y_min x_max y_max congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Nets without pin access
# ----------------------------------------------------------------------------

# The router names a pin without access point (DRT-1231) by instance and
# pin, and such a pin can lie on a net that repair did not touch.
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
