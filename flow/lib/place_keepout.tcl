# ----------------------------------------------------------------------------
# place_keepout.tcl
# Cells moved off macros and hard blockages
# ----------------------------------------------------------------------------

# The global placer leaves a small cell on a blockage when its nets pull hard
# enough, as a tie or a register at a macro side pin does. Each such cell is
# moved sideways to the nearest spot clear of macros and hard blockages.
# A partial blockage only lowers the placer's density and keeps its cells.
proc place_clear_keepouts {} {
  set block     [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend obstacles [$blockage getBBox]
    }
  }

  set core  [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box   [$inst getBBox]
    set start [$box xMin]
    set width [$box getDX]
    set south [$box yMin]
    set north [$box yMax]
    if {[place_blocked_by $obstacles $start $south [$box xMax] $north] eq ""} {
      continue
    }
    set targets {}
    foreach direction {west east} {
      set x $start
      while {[set area [place_blocked_by $obstacles $x $south [expr {$x + $width}] $north]] ne ""} {
        set x [expr {$direction eq "west" ? [$area xMin] - $width : [$area xMax]}]
      }
      if {$x >= [$core xMin] && $x + $width <= [$core xMax]} {
        lappend targets [list [expr {abs($x - $start)}] $x]
      }
    }
    $inst setLocation [lindex [lsort -integer -index 0 $targets] 0 1] $south
    incr moved
  }
  utl::info FLW 914 "Moved $moved cells off macros and blockages."
}

proc place_blocked_by {obstacles x0 y0 x1 y1} {
  foreach area $obstacles {
    if {$x1 > [$area xMin] && $x0 < [$area xMax] && $y1 > [$area yMin] && $y0 < [$area yMax]} {
      return $area
    }
  }
  return ""
}
