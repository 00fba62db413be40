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
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch_by_location $::env(SCAN_CHAINS) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)

# Port buffers of the scan outputs
global_connect
