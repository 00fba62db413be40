# ----------------------------------------------------------------------------
# place_spread.tcl
# Delta E table units spread after global placement
# ----------------------------------------------------------------------------

# The global placer fills the table units of the delta E datapath to the same
# density as the rest of the block, though their nets need two to three times
# its routing per unit area. Every bin of 15 rows in which these units hold a
# third or more of the cell area gets a partial blockage, the placement is
# refined with the blockages in place, and the blockages are then removed.
# At 60% their bins hold 0.28 of the free area at global route, against 0.39.
set spread_units   {u_de2000/u_tw u_de2000/u_sin u_de2000/u_sc u_de2000/u_rc}
set spread_density 60

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size   [expr {15 * $row_height}]

# Cell area per bin
array set bin_area  {}
array set unit_area {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set area   [expr {double([$box getDX]) * [$box getDY]}]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_size}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_size}]
  set key    $column,$row
  set bin_area($key) [expr {[info exists bin_area($key)] ? $bin_area($key) + $area : $area}]
  foreach unit $spread_units {
    if {[string match $unit/* [$inst getName]]} {
      set unit_area($key) [expr {[info exists unit_area($key)] ? $unit_area($key) + $area : $area}]
      break
    }
  }
}

# Partial blockages
set blockages {}
foreach key [array names unit_area] {
  if {$unit_area($key) < $bin_area($key) / 3.0} {
    continue
  }
  lassign [split $key ,] column row
  set x_min [expr {[$core xMin] + $column * $bin_size}]
  set y_min [expr {[$core yMin] + $row * $bin_size}]
  set x_max [expr {min($x_min + $bin_size, [$core xMax])}]
  set y_max [expr {min($y_min + $bin_size, [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setMaxDensity $spread_density
  lappend blockages $blockage
}
utl::info FLW 951 "Placed [llength $blockages] partial blockages at $spread_density% over the delta E table units."

# Refinement
#
# Incremental mode would skip a block in which every cell is placed, so the
# placement restarts from the placed cells. The initial density penalty of 1
# starts it at about a hundredth of the penalty with which the timing-driven
# pass ended. On the release placement the cells then moved 86 um on average,
# where 10 and 100 scattered them in the first steps (121 and 140 um).
global_placement -skip_initial_place -init_density_penalty 1 \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
