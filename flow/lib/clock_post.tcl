# ----------------------------------------------------------------------------
# clock_post.tcl
# SRAM clock pins on leaf buffers of their own
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven
# from the last-level net of its register tree whose nearest load is closest.
# On a shared leaf net the pins hung up to 250 um from their buffer, and
# their clock edge reached 172 ps at tt. A last-level net takes one SRAM
# leaf at most, because two of them put 380 um on one net and made its
# registers the latest of the tree.
set block       [ord::get_db_block]
set macro_cell  sky130_fd_sc_hd__clkbuf_8
set macro_count 0
foreach entry $::dsu_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best      NULL
  set best_dist 0
  foreach net [$block getNets] {
    if {![string match "clknet_*__leaf_${net_name}_regs" [$net getName]] || [info exists macro_taken([$net getName])]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $dist < $best_dist} {
        set best      $net
        set best_dist $dist
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 911 "no last-level net of $net_name for $inst_name/$pin_name"
  }

  set macro_taken([$best getName]) 1

  set leaf_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $macro_cell] clkbuf_macro_$macro_count]
  $leaf setLocation $pin_x $pin_y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $best
  [$leaf findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  incr macro_count
  utl::info FLW 912 [format "%s/%s on %s through %s, %.1f um from its nearest load" $inst_name $pin_name \
    [$best getName] [$leaf getName] [ord::dbu_to_microns $best_dist]]
}
detailed_placement
