# ----------------------------------------------------------------------------
# place_spread.tcl
# Delta E tables and labeler searches spread after placement
# ----------------------------------------------------------------------------

# The global placer fills the table units of the delta E datapath to the same
# density as the rest of the block, though their nets need two to three times
# its routing per unit area. Every bin of 15 rows in which these units hold a
# third or more of the cell area gets a partial blockage, the placement is
# refined with the blockages in place, and the blockages are then removed.
set spread_units   {u_de2000/u_tw u_de2000/u_sin u_de2000/u_sc u_de2000/u_rc}
set spread_density 75
set spread_window  4

# The labeler's label searches (free_map to candidate, flush_pending to
# flush_label) are 256-bit trees of small gates. They get the labeler's usual
# cell area per bin but about 1.5 times its signal pins per um2, and global
# routing cleared its horizontal overflow there by detours of up to 580 um.
# Labeler bins of 0.16 pins per um2 or more get a partial blockage at 60%,
# which brings them to about 0.10.
set labeler_pin_density 0.16
set labeler_density     60

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size   [expr {15 * $row_height}]

# Cell area and pins per bin
array set bin_area     {}
array set bin_pins     {}
array set unit_area    {}
array set labeler_area {}
array set placed_at    {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set placed_at($inst) [$inst getLocation]
  set box    [$inst getBBox]
  set area   [expr {double([$box getDX]) * [$box getDY]}]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_size}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_size}]
  set key    $column,$row
  set bin_area($key) [expr {[info exists bin_area($key)] ? $bin_area($key) + $area : $area}]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL"} {
      incr bin_pins($key)
    }
  }
  if {[string match u_labeler/* [$inst getName]]} {
    set labeler_area($key) [expr {[info exists labeler_area($key)] ? $labeler_area($key) + $area : $area}]
  }
  foreach unit $spread_units {
    if {[string match $unit/* [$inst getName]]} {
      set unit_area($key) [expr {[info exists unit_area($key)] ? $unit_area($key) + $area : $area}]
      break
    }
  }
}

# Partial blockages
set bin_um2 [expr {pow(double($bin_size) / [$block getDbUnitsPerMicron], 2)}]
set blockages {}
set labeler_blockages 0
array set blocked {}
foreach key [array names bin_area] {
  if {[info exists unit_area($key)] && $unit_area($key) >= $bin_area($key) / 3.0} {
    set density $spread_density
  } elseif {[info exists labeler_area($key)] && $labeler_area($key) >= $bin_area($key) / 3.0
            && [info exists bin_pins($key)] && $bin_pins($key) / $bin_um2 >= $labeler_pin_density} {
    set density $labeler_density
    incr labeler_blockages
  } else {
    continue
  }
  set blocked($key) 1
  lassign [split $key ,] column row
  set x_min [expr {[$core xMin] + $column * $bin_size}]
  set y_min [expr {[$core yMin] + $row * $bin_size}]
  set x_max [expr {min($x_min + $bin_size, [$core xMax])}]
  set y_max [expr {min($y_min + $bin_size, [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setMaxDensity $density
  lappend blockages $blockage
}
utl::info FLW 951 "Placed [expr {[llength $blockages] - $labeler_blockages}] partial blockages at $spread_density% over the delta E table units."
utl::info FLW 953 "Placed $labeler_blockages partial blockages at $labeler_density% over the labeler's pin-dense bins."

# Held cells
#
# Cells on the macro pin nets and the port buffers are held in place. Left
# free, SRAM address buffers drifted up to 2.1 mm in the refinement.
array set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] > 12} {
    continue
  }
  set hold [expr {[llength [$net getBTerms]] > 0 && [llength $pins] <= 2}]
  foreach pin $pins {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set hold 1
    }
  }
  if {!$hold} {
    continue
  }
  foreach pin $pins {
    set inst [$pin getInst]
    if {[info exists placed_at($inst)]} {
      set held($inst) 1
      $inst setPlacementStatus FIRM
    }
  }
}

# Cells away from the units
#
# The refinement is not timing-driven. A cell more than spread_window bins
# from every blocked bin keeps the place that the timing-driven pass gave it
# and is held there during the refinement, so that the placer spreads the
# cells near the blockages into the room that the held cells leave and does
# not stack them on top of cells that it cannot see move.
set far {}
foreach inst [array names placed_at] {
  if {[info exists held($inst)]} {
    continue
  }
  lassign $placed_at($inst) x y
  set column [expr {($x + [[$inst getMaster] getWidth] / 2 - [$core xMin]) / $bin_size}]
  set row    [expr {($y + [[$inst getMaster] getHeight] / 2 - [$core yMin]) / $bin_size}]
  set near   0
  for {set i [expr {$column - $spread_window}]} {$i <= $column + $spread_window && !$near} {incr i} {
    for {set j [expr {$row - $spread_window}]} {$j <= $row + $spread_window} {incr j} {
      if {[info exists blocked($i,$j)]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    $inst setPlacementStatus FIRM
    lappend far $inst
  }
}
utl::info FLW 952 "Held [llength $far] cells away from the blocked bins at their placed locations."

# Refinement
#
# Incremental mode would skip a block in which every cell is placed, so the
# placement restarts from the placed cells. The initial density penalty of 1
# starts it at about a hundredth of the penalty with which the timing-driven
# pass ended. Overflow counts over the moving cells only, about two thirds
# of the cell area, so 0.15 of it stands for the usual 0.1 of the whole.
# In the placement without timing weights the refinement stalled at 0.106
# and diverged; a refinement that stops is tried again at 0.25, and after
# that the cells keep their places unspread, with a warning.
set refined 0
foreach overflow {0.15 0.25} {
  if {![catch {global_placement -skip_initial_place -init_density_penalty 1 \
                 -density [place_density_with_lb_addon] -overflow $overflow \
                 -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
                 -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)} message]} {
    set refined 1
    utl::info FLW 971 "Refinement reached an overflow of $overflow."
    break
  }
  utl::warn FLW 972 "Refinement to an overflow of $overflow stopped: $message"
  foreach inst [array names placed_at] {
    lassign $placed_at($inst) x y
    $inst setLocation $x $y
  }
}
if {!$refined} {
  utl::warn FLW 973 "No refinement reached its overflow; every cell keeps its place from global placement."
}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat [array names held] $far] {
  $inst setPlacementStatus PLACED
}
