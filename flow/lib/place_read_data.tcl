# ----------------------------------------------------------------------------
# place_read_data.tcl
# Read data capture held at the macro pins
# ----------------------------------------------------------------------------

# Each register that takes a macro's read data straight from the pin is moved
# just outside the macro edge at that pin, because the data leaves the macro
# late in the cycle. It joins an inclusive region along that edge, so that
# every later legalization keeps it there. The region reaches the core edge
# where the macro faces a strip, and read_data_depth into the band elsewhere.
set read_data_depth 20.0

proc read_data_edge {outline pin_box} {
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [expr {$pin_y - [$outline yMin]}] south \
    [expr {[$outline yMax] - $pin_y}] north \
    [expr {$pin_x - [$outline xMin]}] west \
    [expr {[$outline xMax] - $pin_x}] east]
  return [list [lindex [lsort -integer -stride 2 -index 0 $edges] 1] $pin_x $pin_y]
}

# Strip between a macro edge and the core edge, or none
proc read_data_strip {outline edge depth} {
  set core  [[ord::get_db_block] getCoreArea]
  set reach [expr {3 * [ord::microns_to_dbu $depth]}]
  if {$edge eq "north" && [$core yMax] - [$outline yMax] < $reach} {
    return [list [$outline xMin] [$outline yMax] [$outline xMax] [$core yMax]]
  }
  if {$edge eq "south" && [$outline yMin] - [$core yMin] < $reach} {
    return [list [$outline xMin] [$core yMin] [$outline xMax] [$outline yMin]]
  }
  return ""
}

# Group of the strip along one macro edge, made once. Edges that face the
# band get none: on the closure run, regions there held the cells that
# legalization moved off the north macros in a 20 um band along their
# south edge, and the CORDIC nets beside it routed at twice their length.
proc read_data_group {macro edge depth} {
  set block [ord::get_db_block]
  set name  "read_data_[string map {/ _} [$macro getName]]_$edge"
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    return $group
  }
  set box [read_data_strip [$macro getBBox] $edge $depth]
  if {$box eq ""} {
    return NULL
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

proc read_data_is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# Capture registers onto their pins and into their groups
proc read_data_place {depth} {
  set block [ord::get_db_block]
  set gap   [ord::microns_to_dbu 2.0]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      lassign [read_data_edge $outline [$pin getBBox]] edge pin_x pin_y
      foreach load [[$pin getNet] getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![read_data_is_flop $flop]} {
          continue
        }
        set width  [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        switch $edge {
          south {set location [list [expr {$pin_x - $width / 2}] [expr {[$outline yMin] - $gap - $height}]]}
          north {set location [list [expr {$pin_x - $width / 2}] [expr {[$outline yMax] + $gap}]]}
          west  {set location [list [expr {[$outline xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]]}
          east  {set location [list [expr {[$outline xMax] + $gap}] [expr {$pin_y - $height / 2}]]}
        }
        $flop setLocation {*}$location
        set group [read_data_group $macro $edge $depth]
        if {[$flop getGroup] eq "NULL" && $group ne "NULL"} {
          $group addInst $flop
        }
        incr moved
      }
    }
  }
  utl::info FLW 913 "Moved $moved read data registers beside their macro pins, those in a strip held in its region."
  read_data_residents
}

# Buffers that repair puts on a macro output net join the group of that pin,
# since repair buffers join no group and legalization could move them away.
proc read_data_buffers {depth} {
  set block  [ord::get_db_block]
  set joined 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set edge [lindex [read_data_edge $outline [$pin getBBox]] 0]
      foreach load [[$pin getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || [$inst getGroup] ne "NULL" || [read_data_is_flop $inst]
            || ![string match *buf* [[$inst getMaster] getName]]} {
          continue
        }
        set group [read_data_group $macro $edge $depth]
        if {$group ne "NULL"} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  utl::info FLW 942 "$joined buffers on macro outputs joined the region of their pin"
  read_data_residents
}

# Legalization keeps every cell outside a group out of its region, so a cell
# that placement or repair left inside one, or on a macro beside one, had
# nowhere to go where the region spans the macro's width (DPL-0036, 75
# repair buffers). A cell on a macro whose nearest edge faces a strip moves
# just past that edge, and every cell inside a region joins it.
proc read_data_residents {{depth 20.0}} {
  set block   [ord::get_db_block]
  set macros  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gap   [ord::microns_to_dbu 1.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach outline $macros {
      if {$x < [$outline xMin] || $x >= [$outline xMax] || $y < [$outline yMin] || $y >= [$outline yMax]} {
        continue
      }
      set edges [list \
        [expr {$y - [$outline yMin]}] south \
        [expr {[$outline yMax] - $y}] north \
        [expr {$x - [$outline xMin]}] west \
        [expr {[$outline xMax] - $x}] east]
      set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      if {[read_data_strip $outline $edge $depth] eq ""} {
        break
      }
      set location [list [$box xMin] [$box yMin]]
      switch $edge {
        south {lset location 1 [expr {[$outline yMin] - $gap - [$box getDY]}]}
        north {lset location 1 [expr {[$outline yMax] + $gap}]}
      }
      $inst setLocation {*}$location
      incr moved
      break
    }
  }

  set regions {}
  foreach group [$block getGroups] {
    if {[string match read_data_* [$group getName]] && [$group getRegion] ne "NULL"} {
      lappend regions $group [lindex [[$group getRegion] getBoundaries] 0]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group area} $regions {
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 947 "$moved cells moved off macros, $joined other cells inside a read data region joined it"
}

# Antenna diodes and repair buffers of the routing steps join no group, so
# the regions go before global routing. Unchanged cells are locked in the
# post-route repair's legalization anyway.
proc read_data_release {} {
  set block    [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    if {![string match read_data_* [$group getName]]} {
      continue
    }
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr released
  }
  utl::info FLW 948 "$released read data regions released before routing"
}
