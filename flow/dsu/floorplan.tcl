# ----------------------------------------------------------------------------
# floorplan.tcl
# DSU macro rows, pins and keep-outs
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are global.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set ::core_west  [ord::dbu_to_microns [$core xMin]]
set ::core_east  [ord::dbu_to_microns [$core xMax]]
set ::core_south [ord::dbu_to_microns [$core yMin]]
set ::core_north [ord::dbu_to_microns [$core yMax]]

utl::info FLW 901 [format "DSU core %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {$::core_east - $::core_west}] [expr {$::core_north - $::core_south}] \
  $::core_west $::core_south]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set ::strip      40.0
set ::channel    60.0
set ::site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# SRAM columns routed only with each macro's top edge just above a multiple
# of 6.9 um, the global routing cell, so every top edge is moved onto that
# grid. At 0.5 um above it the south row's pin edge routed with no
# overflow, against 88 at 1.1 um. The north row stood at 1.1 um, and all 24
# overflows of the third pass's global route lay in the cell row at its
# dout1 pin edge, so both rows now take 0.5 um.
set ::top_grid   6.9
set ::top_lift   {R0 0.5 MX 0.5}

proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM macro inside $wrapper"
}

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

proc top_edge_on_grid {value direction orient} {
  set lift [dict get $::top_lift $orient]
  return [expr {[snap [expr {$value - $lift}] $::top_grid $direction] + $lift}]
}

proc place_group {block wrappers orient start_x direction} {
  set x $start_x
  foreach wrapper $wrappers {
    set inst   [find_macro $block $wrapper]
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$orient eq "R0"} {
      set top [top_edge_on_grid [expr {$::core_north - $::strip}] down R0]
    } else {
      set top [top_edge_on_grid [expr {$::core_south + $::strip + $height}] up MX]
    }
    if {$direction eq "east"} {
      set west [expr {$::core_west + [snap [expr {$x - $::core_west}] $::site_width up]}]
      set x    [expr {$west + $width + $::channel}]
    } else {
      set west [expr {$::core_west + [snap [expr {$x - $width - $::core_west}] $::site_width down]}]
      set x    [expr {$west - $::channel}]
    }
    place_macro -macro_name [$inst getName] -location [list $west [expr {$top - $height}]] \
      -orientation $orient -exact
  }
}

# North row faces port 0 south, into the band
place_group $block {u_table_scan_0 u_table_scan_1} R0 [expr {$::core_west + $::channel}] east
place_group $block {u_blob_rec_1 u_blob_rec_0}     R0 [expr {$::core_east - $::channel}] west

# South row is mirrored, so that port 0 faces north
place_group $block {u_table_ref_0 u_table_ref_1}   MX [expr {$::core_west + $::channel}] east
place_group $block {u_blob_rec_2 u_line_buffer}    MX [expr {$::core_east - $::channel}] west

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the rows"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are removed from every side channel, so that only wires pass beside a
# macro, and a blockage keeps global placement out of it too. The strips
# along the north and south core edges keep their rows.
cut_rows -halo_width_x $::channel -halo_width_y 2

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box   [$inst getBBox]
  set west  [ord::dbu_to_microns [$box xMin]]
  set east  [ord::dbu_to_microns [$box xMax]]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list [expr {$west - $::channel}] $south $west $north]
  create_blockage -region [list $east $south [expr {$east + $::channel}] $north]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc macro_box {block wrapper} {
  set box [[find_macro $block $wrapper] getBBox]
  return [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
}

proc ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {$matches eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

proc spread_pins {names layer edge from to} {
  set die   [[ord::get_db_block] getDieArea]
  set step  [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  {set location [list [ord::dbu_to_microns [$die xMin]] $along]}
      east  {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      south {set location [list $along [ord::dbu_to_microns [$die yMin]]]}
    }
    set size [expr {$edge eq "south" ? {0.14 1.0} : {1.0 0.3}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set side_layer  met3
set south_layer met2

set band_south [lindex [macro_box $block u_table_ref_0] 3]
set band_north [lindex [macro_box $block u_table_scan_0] 1]
set pin_margin 20.0

spread_pins [ports $block {px_in_valid px_in_data*}] $side_layer west \
  [expr {$band_south + $pin_margin}] [expr {$band_north - $pin_margin}]

spread_pins [ports $block {score_out_valid score_out_data* rec_tvalid rec_tready rec_tlast
  rec_tuser rec_tdata*}] $side_layer east \
  [expr {$band_south + $pin_margin}] [expr {$band_north - $pin_margin}]

# Clock, reset and test pins in the gap of the south row
set gap_west [expr {[lindex [macro_box $block u_table_ref_1] 2] + $::channel}]
set gap_east [expr {[lindex [macro_box $block u_line_buffer] 0] - $::channel}]
spread_pins [ports $block {scan_in* rst_px_n test_mode clk_px scan_en clk_rec rst_rec_n
  scan_out*}] $south_layer south $gap_west $gap_east

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no side"
  }
}
