# ----------------------------------------------------------------------------
# clock_post.tcl
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net of the register tree that
# grew from its own clock net.
set block [ord::get_db_block]
foreach entry $::dsu_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best      NULL
  set best_dist 0
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${net_name}_regs" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best      $net
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 911 "no register tree leaf of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  utl::info FLW 912 [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_dist]]
}
