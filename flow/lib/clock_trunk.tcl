# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Register tree trunk, gate tree and last level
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

proc clock_ungated_range {} {
  set values {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_regs [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend values [clock_arrival $iterm]
      }
    }
  }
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
# Last level split
# ----------------------------------------------------------------------------

# The last H-tree level drives its leaf buffers over up to 900 um where the
# macros part the registers, and the leaves' delay follows that net's slow
# edge. A last-level buffer whose latest register comes later than the
# earliest ungated register plus the skew target gets a twin at its own
# place, which takes the half of its leaves on the far side of their
# median along the longer axis.
set skew_target 0.30
set split       0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  lassign [clock_ungated_range] first last
  set drivers {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_regs [$net getName]]} {
      continue
    }
    set leaf   [[$net getFirstOutput] getInst]
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [clock_arrival $iterm] : 0.0}}]]
    set name [[$driver getInst] getName]
    if {![info exists worst($name)] || $worst($name) < $latest} {
      set worst($name) $latest
    }
    lappend drivers $name
  }

  foreach name [lsort -unique $drivers] {
    if {$worst($name) <= $first + $skew_target} {
      continue
    }
    set driver [$block findInst $name]
    set net    [[clock_output $driver] getNet]
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $iterm $x $y]
      }
    }
    if {[llength $leaves] < 4} {
      continue
    }
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $leaves]
    set far    [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set twin_net [odb::dbNet_create $block ${name}_twin_$round]
    $twin_net setSigType CLOCK
    set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin_$round]
    lassign [$driver getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach leaf $far {
      set iterm [lindex $leaf 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr split
  }
  array unset worst
}
utl::info FLW 919 "$split last-level buffers split"
