# ----------------------------------------------------------------------------
# place_post_global.tcl
# Read data capture and scan chains after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Read data capture
# ----------------------------------------------------------------------------

# Each register that takes a macro's read data straight from the pin is moved
# just outside the macro edge at that pin, because the data leaves the macro
# late in the cycle. Detailed placement legalizes it there.
set gap    [ord::microns_to_dbu 2.0]
set moved  0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach load [[$pin getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![scan_is_flop $flop]} {
        continue
      }
      set width  [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set edges [list \
        [expr {$pin_y - [$outline yMin]}] south \
        [expr {[$outline yMax] - $pin_y}] north \
        [expr {$pin_x - [$outline xMin]}] west \
        [expr {[$outline xMax] - $pin_x}] east]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        south {set location [list [expr {$pin_x - $width / 2}] [expr {[$outline yMin] - $gap - $height}]]}
        north {set location [list [expr {$pin_x - $width / 2}] [expr {[$outline yMax] + $gap}]]}
        west  {set location [list [expr {[$outline xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]]}
        east  {set location [list [expr {[$outline xMax] + $gap}] [expr {$pin_y - $height / 2}]]}
      }
      $flop setLocation {*}$location
      incr moved
    }
  }
}
utl::info FLW 913 "Moved $moved read data registers beside their macro pins."

source [file join [file dirname [info script]] place_keepout.tcl]

place_clear_keepouts

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The placer pulls each reset synchronizer to its reset and scan ports on the
# south edge. The clk_rec one sat there, 1.2 mm from the other registers of
# its clock, which the tree then reached with 0.78 ns edges at ss. A
# synchronizer outside the box of its clock's other registers is moved to
# the nearest point of that box, before the chains are stitched. Repair
# buffers its longer reset and scan nets.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/stage_1_reg} [$inst getName] match wrapper] && [scan_is_flop $inst]} {
    lappend synchronizers $wrapper [scan_clock_root $inst]
  }
}

set moved 0
foreach {wrapper clock} $synchronizers {
  set box {}
  foreach inst [$block getInsts] {
    if {[string match $wrapper/* [$inst getName]] || ![scan_is_flop $inst]
        || [scan_clock_root $inst] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x_min y_min x_max y_max
    set box [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] \
                  [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
  }
  if {$box eq ""} {
    continue
  }
  lassign $box x_min y_min x_max y_max
  foreach inst [$block getInsts] {
    if {![string match $wrapper/* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, $x_min), $x_max)}]
    set new_y [expr {min(max($y, $y_min), $y_max)}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
}
utl::info FLW 914 "Moved $moved reset synchronizer cells into the box of their clock's registers."

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch_by_location $::env(SCAN_CHAINS) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)

# Port buffers of the scan outputs
global_connect
