# ----------------------------------------------------------------------------
# place_post_global.tcl
# Spreading, read data capture and scan chains after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Delta E table units
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_spread.tcl]

# ----------------------------------------------------------------------------
# Read data capture
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_read_data.tcl]

read_data_place $read_data_depth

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
