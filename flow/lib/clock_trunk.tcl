# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Register tree trunk and gate branches
# ----------------------------------------------------------------------------

# The tree builder makes every stage a clkbuf_16, about 0.45 ns a stage at
# ss, and puts a second buffer (clkbuf_regs_0) beside the register tree's
# root. The trunk's upper levels drive two to three loads, where a clkinv_16
# costs about 0.3 ns. The extra root buffer is removed and an even number of
# trunk levels become inverters, so every register keeps its clock edge.

set block        [ord::get_db_block]
set trunk_levels 4
set trunk_cell   sky130_fd_sc_hd__clkinv_16

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_is_buffer {inst} {
  return [string match *clkbuf* [[$inst getMaster] getName]]
}

# Clock buffers driven by a buffer's output
proc clock_buffer_loads {inst} {
  set loads {}
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $loads
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$iterm isInputSignal]} {
      lappend loads $load
    }
  }
  return $loads
}

# Loads of a buffer move to its input net, and the buffer goes
proc clock_bypass {inst} {
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[clock_output $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc clock_to_inverter {inst cell} {
  set block      [ord::get_db_block]
  set name       [$inst getName]
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[clock_output $inst] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input_net
  [$inverter findITerm Y] connect $output_net
}

proc clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc clock_arrival_fall {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_fall]
}

# ----------------------------------------------------------------------------
# Trunk inverters
# ----------------------------------------------------------------------------

set converted 0
foreach regs_buffer [$block getInsts] {
  if {![string match clkbuf_regs_0_* [$regs_buffer getName]]} {
    continue
  }
  set roots [clock_buffer_loads $regs_buffer]
  if {[llength $roots] != 1} {
    continue
  }
  set levels [list $roots]
  for {set depth 1} {$depth < $trunk_levels} {incr depth} {
    lappend levels [concat {*}[lmap inst [lindex $levels end] {clock_buffer_loads $inst}]]
  }

  # Every load of a converted level must be a clock buffer
  set plain 1
  foreach level $levels {
    foreach inst $level {
      foreach load [clock_buffer_loads $inst] {
        set plain [expr {$plain && [clock_is_buffer $load]}]
      }
    }
  }
  if {!$plain} {
    utl::warn FLW 916 "[$regs_buffer getName]: trunk has a sink within $trunk_levels levels, left as built"
    continue
  }

  clock_bypass $regs_buffer
  foreach level $levels {
    foreach inst $level {
      clock_to_inverter $inst $trunk_cell
      incr converted
    }
  }
}
utl::info FLW 917 "$converted trunk buffers made $trunk_cell, in $trunk_levels levels"

# ----------------------------------------------------------------------------
# Registers on the trunk
# ----------------------------------------------------------------------------

# The tree builder hangs a register that sits alone near a trunk buffer on
# that buffer's net, about 0.4 ns ahead of every leaf. Each such register
# moves to the leaf net of its tree with the nearest sink, if that sink is
# within 50 um, the tree builder's own cluster diameter. In the run of
# 7ba1a42 an unbounded move put three registers on one clkbuf_8 leaf over
# 232 um, and their clock edges reached 167 ps at tt. A register further
# out gets a leaf of its own beside it, fed from the last-level net of that
# nearest leaf.
set trunk_reach [ord::microns_to_dbu 50.0]
set trunk_cell_leaf sky130_fd_sc_hd__clkbuf_8

proc clock_nearest_leaf {iterm tree} {
  lassign [$iterm getAvgXY] found x y
  set best      NULL
  set best_dist 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$tree" [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set dist [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "NULL" || $dist < $best_dist} {
        set best      $net
        set best_dist $dist
      }
    }
  }
  return [list $best $best_dist]
}

set moved 0
set own   0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clknet_[0-9]+(?:_[0-9]+)*_+(?:leaf_)?(.+_regs)$} $name match tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {clkbuf|clkinv|dlclkp} [[$inst getMaster] getName]]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [clock_nearest_leaf $iterm $tree] leaf dist
    if {$leaf eq "NULL"} {
      continue
    }
    $iterm disconnect
    if {$dist <= $trunk_reach} {
      $iterm connect $leaf
      incr moved
      continue
    }
    set upper [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block clknet_leaf_trunk_${own}_$tree]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell_leaf] clkbuf_leaf_trunk_$own]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    incr own
    utl::info FLW 966 [format "%s: nearest leaf sink %.0f um away, leaf %s of its own on %s" [$inst getName] \
      [ord::dbu_to_microns $dist] [$buffer getName] [$upper getName]]
  }
}
utl::info FLW 940 "$moved registers moved from trunk nets to their nearest leaf net, $own on leaves of their own"

# ----------------------------------------------------------------------------
# Gate tree leaves
# ----------------------------------------------------------------------------

# The tree builder gives a gate's registers no leaf buffers where they are
# few. In the run of 7ba1a42 the last net of the u_config/min_area gate drove
# its ten registers over 500 um, and their clock edges reached 156 ps at
# tt against 150. Every net below a gate whose register clock edges pass
# 0.20 ns at ss on the estimate, the balance's own bound, gets a clkbuf_8
# leaf for each group of its registers within gate_leaf_reach in x and in
# y. Groups cut in x alone left leaves of the u_config shadow registers
# that spanned the rows, with edges up to 201 ps at tt in the run of
# c3e3e94. The configuration gates' other nets, about 300 um with ten
# registers, stay under that bound.
set gate_leaf_slew  0.20
set gate_leaf_reach [ord::microns_to_dbu 100.0]
set gate_leaf_cell  sky130_fd_sc_hd__clkbuf_8

proc clock_slew {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

proc clock_gate_nets {gate} {
  set nets    {}
  set pending [list $gate]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [clock_output $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend nets [$output getNet]
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $current && [$iterm isInputSignal] && [regexp {clkbuf|clkinv} [[$load getMaster] getName]]} {
        lappend pending $load
      }
    }
  }
  return $nets
}

estimate_parasitics -placement
set gate_leaves 0
set gate_nets   0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  foreach net [clock_gate_nets $gate] {
    set registers {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {clkbuf|clkinv|dlclkp} [[$load getMaster] getName]]
          && ![[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $iterm $x $y]
      }
    }
    if {[llength $registers] < 2} {
      continue
    }
    set edge [tcl::mathfunc::max {*}[lmap entry $registers {clock_slew [lindex $entry 0]}]]
    if {$edge <= $gate_leaf_slew} {
      continue
    }

    # Columns within the reach in x, then groups within the reach in y
    set columns {}
    set column  {}
    foreach entry [lsort -integer -index 1 $registers] {
      if {[llength $column] && [lindex $entry 1] - [lindex $column 0 1] > $gate_leaf_reach} {
        lappend columns $column
        set column {}
      }
      lappend column $entry
    }
    lappend columns $column
    set sorted {}
    foreach column $columns {
      lappend sorted {*}[lsort -integer -index 2 $column] {}
    }

    set run {}
    foreach entry $sorted {
      lassign $entry iterm x y
      if {[llength $run] && ($iterm eq "" || $y - [lindex $run 0 2] > $gate_leaf_reach)} {
        set sum_x 0
        set sum_y 0
        foreach item $run {
          incr sum_x [lindex $item 1]
          incr sum_y [lindex $item 2]
        }
        set leaf_net [odb::dbNet_create $block clknet_leaf_gate_$gate_leaves]
        $leaf_net setSigType CLOCK
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_cell] clkbuf_leaf_gate_$gate_leaves]
        $leaf setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach item $run {
          set sink [lindex $item 0]
          $sink disconnect
          $sink connect $leaf_net
        }
        incr gate_leaves
        set run {}
      }
      if {$iterm ne ""} {
        lappend run $entry
      }
    }
    incr gate_nets
    utl::info FLW 967 [format "%s: %s drove %d registers with %.3f ns edges, now through leaves" [$gate getName] \
      [$net getName] [llength $registers] $edge]
  }
}
utl::info FLW 968 "$gate_leaves leaves on $gate_nets nets below clock gates"

# ----------------------------------------------------------------------------
# Gate tree delay buffers
# ----------------------------------------------------------------------------

# The tree builder matched the gate tree to the trunk as built with chains of
# delay buffers (delaybuf_*). With the faster trunk the gated registers come
# late, so a delay buffer is removed where every register below it stays
# after the earliest ungated register. The topmost such buffers go first,
# and their delay is read again after each round.

# Registers below a clock pin, through buffers and gates
proc clock_sinks_below {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [clock_output $current]
    # Dummy loads of the tree builder drive nothing
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || ![$iterm isInputSignal]} {
        continue
      }
      set master [[$load getMaster] getName]
      if {[regexp {clkbuf|clkinv|dlclkp} $master]} {
        lappend pending $load
      } elseif {![[$load getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_ancestors {inst} {
  set ancestors {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend ancestors $inst
  }
  return $ancestors
}

proc clock_ungated_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_regs [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_ungated_range {} {
  set values [lmap iterm [clock_ungated_sinks] {clock_arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A gate may come out up to one gate buffer early, since the gate buffers
# that follow put it back.
set gate_buffer_delay 0.25
set removed 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  lassign [clock_ungated_range] first last
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    set delay [expr {[clock_arrival [clock_output $inst]] - [clock_arrival [$inst findITerm A]]}]
    set arrivals [lmap iterm [clock_sinks_below $inst] {clock_arrival $iterm}]
    if {[llength $arrivals] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    if {$earliest - $delay >= $first - $gate_buffer_delay && $latest > $last} {
      lappend candidates $inst
    }
  }

  # Topmost candidates only: one below another waits for the next round
  set chosen {}
  foreach inst $candidates {
    set below 0
    foreach ancestor [clock_ancestors $inst] {
      if {[lsearch -exact $candidates $ancestor] >= 0} {
        set below 1
      }
    }
    if {!$below} {
      lappend chosen $inst
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach inst $chosen {
    clock_bypass $inst
    incr removed
  }
}
utl::info FLW 918 "$removed gate tree delay buffers removed"

# ----------------------------------------------------------------------------
# Gate branches
# ----------------------------------------------------------------------------

# The tree builder gives the clock gates a tree of their own, whose leaf
# buffers drive gates up to a millimetre apart, and hangs each gate's
# registers on a tree below it. On the third pass the 320 registers of the
# tolerance gate came 0.45 ns after the ungated ones, and moving one gate
# changed the others' arrivals by up to 0.9 ns. Each gate therefore leaves
# that tree for the register tree of its clock, largest first. It joins the
# net whose arrival, with the gate and its own tree added, brings its
# registers' mean closest to the ungated mean, counting 0.5 ns for each
# millimetre of new wire. On a trunk net it gets a clock buffer at the
# nearest load, which later gates nearby may share. Buffers left without a
# load go. Neither a second pass that moved each buffer again by its gate's
# remaining miss nor a limit of four gates a buffer narrowed the spread,
# since both hung more wire on the trunk.
proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_prune {net} {
  set removed 0
  while {$net ne "NULL" && [clock_loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
      break
    }
    set inst  [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  return $removed
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Nearest load of a net to a pin, and its distance in um
proc clock_nearest_load {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set best      NULL
  set best_dist 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set dist [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best      $load
      set best_dist $dist
    }
  }
  return [list $best [ord::dbu_to_microns $best_dist]]
}

set gate_buffer_cell sky130_fd_sc_hd__clkbuf_16
set wire_cost        0.5e-3
estimate_parasitics -placement
set ungated_mean [clock_mean [lmap iterm [clock_ungated_sinks] {clock_arrival $iterm}]]

# First guess of a gate buffer's delay at ss, read again after each one
set gate_buffer_delay 0.35

set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates [list $inst [llength [clock_sinks_below $inst]]]
  }
}

set moved  0
set added  0
set pruned 0
foreach entry [lsort -integer -decreasing -index 1 $gates] {
  set gate      [lindex $entry 0]
  set clock_pin [$gate findITerm CLK]
  set arrivals  [lmap iterm [clock_sinks_below $gate] {clock_arrival $iterm}]
  if {[llength $arrivals] == 0} {
    continue
  }
  set gated_mean [clock_mean $arrivals]
  set target [expr {$ungated_mean - ($gated_mean - [clock_arrival $clock_pin])}]

  # Register tree nets that carry the clock unchanged, whose rising edge
  # comes from the source's rising edge and so arrives ahead of the falling.
  # A trunk net gets a gate buffer at its nearest load, and a gate buffer's
  # net is joined as it is.
  set best      NULL
  set best_cost 0
  foreach net [$block getNets] {
    set name [$net getName]
    set own  [string match clknet_gate_* $name]
    if {!$own && ![string match clknet_*_regs $name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [clock_arrival $driver]
    if {$arrival >= [clock_arrival_fall $driver]} {
      continue
    }
    lassign [clock_nearest_load $clock_pin $net] load dist
    if {$load eq "NULL"} {
      continue
    }
    set reach [expr {$own ? $arrival : $arrival + $gate_buffer_delay}]
    set cost  [expr {abs($reach - $target) + $wire_cost * $dist}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
      set best_load $load
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    continue
  }

  set old [$clock_pin getNet]
  $clock_pin disconnect
  if {[string match clknet_gate_* [$best getName]]} {
    $clock_pin connect $best
  } else {
    set buffer_net [odb::dbNet_create $block clknet_gate_$added]
    $buffer_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer_cell] clkbuf_gate_$added]
    lassign [$best_load getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $buffer_net
    $clock_pin connect $buffer_net
    set best $buffer_net
    incr added
    set gate_buffer_delay [expr {[clock_arrival [$buffer findITerm X]] - [clock_arrival [$buffer findITerm A]]}]
  }
  incr pruned [clock_prune $old]
  incr moved
  utl::info FLW 943 [format "%s: %d registers at %.3f ns, onto %s %.0f um away, target %.3f ns" [$gate getName] \
    [llength $arrivals] $gated_mean [$best getName] $best_dist $target]
}
utl::info FLW 941 [format "%d clock gates moved onto the register tree with %d buffers, ungated mean %.3f ns, %d buffers left without a load removed" \
  $moved $added $ungated_mean $pruned]

# A gate buffer that many gates share drives more than the first guess, and
# the configuration gates on clkbuf_gate_3 came up to 0.07 ns after the latest
# ungated register. A gate buffer whose registers come after the latest
# ungated register takes the input net of its driver instead, one level up,
# and moves beside that driver, so that the upper net gets no new wire. The
# balance then delays its gates to the register tree.
estimate_parasitics -placement
lassign [clock_ungated_range] first last
set raised 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_gate_* [$inst getName]]} {
    continue
  }
  set arrivals {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals {*}[lmap sink [clock_sinks_below [$iterm getInst]] {clock_arrival $sink}]
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set miss   [expr {[tcl::mathfunc::max {*}$arrivals] - $last}]
  set input  [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$miss <= 0 || $driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $parent
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  incr raised
  utl::info FLW 949 [format "%s: gates %.3f ns late, moved up to %s" [$inst getName] $miss [$parent getName]]
}
utl::info FLW 950 "$raised gate buffers moved up one level"

# ----------------------------------------------------------------------------
# Emptied gate tree
# ----------------------------------------------------------------------------

# Once the gates have left it, the tree builder's gate tree keeps only its
# delay buffers and dummy loads, which hung about 0.8 mm of wire on the
# port buffer. Every clock buffer below a port whose cone reaches no sink is
# removed with that cone. Dummy loads on live nets stay. A dummy load is a
# buffer or inverter whose output drives nothing, bufinv cells included,
# and it is no sink.
proc clock_is_dummy_load {inst} {
  set output [clock_output $inst]
  return [expr {[regexp {buf|inv} [[$inst getMaster] getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")}]
}

proc clock_reaches_sink {inst} {
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal] || [clock_is_dummy_load $load]} {
      continue
    }
    if {![regexp {clkbuf|clkinv} [[$load getMaster] getName]] || [clock_reaches_sink $load]} {
      return 1
    }
  }
  return 0
}

proc clock_remove_cone {inst} {
  set removed 1
  set output [clock_output $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        incr removed [clock_remove_cone [$iterm getInst]]
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  return $removed
}

set emptied 0
set pending {}
foreach port {clk_px clk_rec} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv} [[$load getMaster] getName]]} {
      continue
    }
    set output [clock_output $load]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[clock_reaches_sink $load]} {
      lappend pending [$output getNet]
    } else {
      incr emptied [clock_remove_cone $load]
    }
  }
}
utl::info FLW 957 "$emptied clock buffers without a sink removed"

# ----------------------------------------------------------------------------
# Trunk root
# ----------------------------------------------------------------------------

# The tree builder puts the root of each register tree at the middle of its
# loads, which for clk_px lies 180 um to the side of the port, so the port
# buffer at the south edge drove 1,073 um. The root moves to the point of
# its loads' box nearest the port buffer. Its own wire keeps its length, and
# the port buffer's wire runs straight up.
foreach port {clk_px clk_rec} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set roots [clock_buffer_loads $port_buffer]
  if {[llength [$port_net getITerms]] != 1 || [llength $roots] != 1} {
    continue
  }
  set root [lindex $roots 0]

  set xs {}
  set ys {}
  foreach iterm [[[clock_output $root] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set port_box [$port_buffer getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set x [expr {min(max($port_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($port_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]

  set root_box [$root getBBox]
  lassign [$root getLocation] root_x root_y
  $root setLocation [expr {$x - ([$root_box xMax] - [$root_box xMin]) / 2}] [expr {$y - ([$root_box yMax] - [$root_box yMin]) / 2}]
  utl::info FLW 970 [format "%s: root %s moved %.0f um toward the port buffer" $port [$root getName] \
    [ord::dbu_to_microns [expr {abs([lindex [$root getLocation] 0] - $root_x) + abs([lindex [$root getLocation] 1] - $root_y)}]]]
}
