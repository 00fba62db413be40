# ----------------------------------------------------------------------------
# clock_strips.tcl
# Read data strips clocked from their own side
# ----------------------------------------------------------------------------

# The read data capture registers and the port 1 clock pin of each SRAM lie
# in a strip between the macro and the core edge, while the tree builder
# feeds their leaf buffers from last-level nets in the band. The macros
# block met1 to met4, so those nets were routed round a macro at up to 2.24
# times their estimate. Each strip gets a buffer of its own at the end of
# the strip over a side channel, which drives the strip's leaves along the
# strip, so that no clock net has to cross the macro.
#
# The strip buffer is fed through the channel by a feed buffer of its own,
# placed beside a level-5 buffer and joined to that buffer's input net, so
# that the strip keeps its depth in the tree. Hung on the level-5 net
# itself, the 430 to 690 um of feed slowed that net and its strip, and on
# the placement of the run of 7751ef4 a strip register came 0.24 ns after
# the latest register elsewhere, so the balance delayed the whole tree to
# it.

set block       [ord::get_db_block]
set strip_cell  sky130_fd_sc_hd__clkbuf_16
set feed_cell   sky130_fd_sc_hd__clkbuf_16
set leaf_cell   sky130_fd_sc_hd__clkbuf_8
set strip_reach [ord::microns_to_dbu 100.0]

proc strip_is_clock_cell {inst} {
  return [regexp {clkbuf|clkinv|dlclkp} [[$inst getMaster] getName]]
}

proc strip_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port 1 clock pins lie half a micron inside the macro edge, so the strip
# is taken a micron wider on every side.
proc strip_inside {box x y} {
  set margin [ord::microns_to_dbu 1.0]
  return [expr {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
                && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin}]
}

proc strip_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port above a clock cell
proc strip_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Leaf buffers drive sinks
proc strip_is_leaf {inst} {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [strip_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && ![strip_is_clock_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Input nets of the buffers that drive the leaves
proc strip_upper_nets {leaves} {
  set nets {}
  foreach leaf $leaves {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend nets [$input getNet]
    }
  }
  return [lsort -unique $nets]
}

# ----------------------------------------------------------------------------
# Strips and their sinks
# ----------------------------------------------------------------------------

# Leaves below a clock gate stay on the gate's tree
set leaves {}
foreach inst [$block getInsts] {
  if {[strip_is_leaf $inst]} {
    set root [strip_root $inst]
    if {$root ne ""} {
      lappend leaves $inst
      set leaf_root($inst) $root
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set strip_count 0
set leaf_count  0
set dummy_count 0
foreach group [$block getGroups] {
  if {![string match read_data_* [$group getName]] || [$group getRegion] eq "NULL"} {
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]

  set macro NULL
  foreach inst $macros {
    set outline [$inst getBBox]
    if {[$outline xMin] == [$box xMin] && [$outline xMax] == [$box xMax]
        && ([$outline yMax] == [$box yMin] || [$outline yMin] == [$box yMax])} {
      set macro $inst
    }
  }
  if {$macro eq "NULL"} {
    utl::warn FLW 963 "[$group getName]: no macro along the strip, left as built"
    continue
  }
  set outline [$macro getBBox]

  # Sinks in the strip whose leaf lies in the strip with all its sinks keep
  # that leaf. Every other sink in the strip leaves its leaf for a new one.
  set kept    {}
  set loose   {}
  set emptied {}
  set roots   {}
  foreach leaf $leaves {
    set inside 0
    set outside 0
    set sinks {}
    foreach iterm [[[strip_output $leaf] getNet] getITerms] {
      if {![$iterm isInputSignal] || [strip_is_clock_cell [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[strip_inside $box $x $y]} {
        incr inside
        lappend sinks $iterm
      } else {
        incr outside
      }
    }
    if {$inside == 0} {
      continue
    }
    if {$outside == 0 && [strip_inside $box {*}[strip_center $leaf]]} {
      lappend kept $leaf
    } else {
      lappend loose {*}$sinks
      if {$outside == 0} {
        lappend emptied $leaf
      }
    }
    lappend roots $leaf_root($leaf)
  }
  if {[llength $kept] + [llength $loose] == 0} {
    continue
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    utl::warn FLW 963 "[$group getName]: sinks of [join $roots { and }] in one strip, left as built"
    continue
  }
  set root [lindex $roots 0]

  # Strip buffer over the side channel at the nearer end, and its feed
  # buffer beside the level-5 buffer nearest to it. Only level-5 buffers
  # that fed this strip's leaves before are candidates.
  set candidates {}
  foreach leaf $kept {
    lappend candidates {*}[strip_upper_nets [list $leaf]]
  }
  foreach iterm $loose {
    lappend candidates {*}[strip_upper_nets [list [[[$iterm getNet] getFirstOutput] getInst]]]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set channel [ord::microns_to_dbu 30.0]
  set best_dist -1
  foreach x [list [expr {[$outline xMin] - $channel}] [expr {[$outline xMax] + $channel}]] {
    foreach net [lsort -unique $candidates] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
        continue
      }
      lassign [strip_center [$driver getInst]] driver_x driver_y
      set dist [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_dist < 0 || $dist < $best_dist} {
        set best_dist   $dist
        set best_driver [$driver getInst]
        set best_x      $x
      }
    }
  }
  if {$best_dist < 0} {
    utl::warn FLW 963 "[$group getName]: no level-5 buffer of $root to feed the strip, left as built"
    continue
  }
  set upper [[$best_driver findITerm A] getNet]

  set feed_net [odb::dbNet_create $block clknet_feed_$strip_count]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] clkbuf_feed_$strip_count]
  $feed setLocation {*}[$best_driver getLocation]
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $upper
  [$feed findITerm X] connect $feed_net

  set strip_net [odb::dbNet_create $block clknet_strip_$strip_count]
  $strip_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strip_cell] clkbuf_strip_$strip_count]
  $buffer setLocation $best_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm X] connect $strip_net
  incr strip_count

  foreach leaf $kept {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $strip_net
  }

  # Loose sinks are gathered along the strip, a new leaf to each stretch
  set sinks [lsort -integer -index 1 [lmap iterm $loose {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set stretch {}
  foreach entry [concat $sinks {{}}] {
    lassign $entry iterm x
    if {[llength $stretch] && ($iterm eq "" || $x - [lindex $stretch 0 1] > $strip_reach)} {
      set sum 0
      foreach item $stretch {
        incr sum [lindex $item 1]
      }
      set leaf_net [odb::dbNet_create $block clknet_leaf_strip_${leaf_count}_${root}_regs]
      $leaf_net setSigType CLOCK
      set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clkbuf_leaf_strip_$leaf_count]
      $leaf setLocation [expr {$sum / [llength $stretch]}] $y
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $strip_net
      [$leaf findITerm X] connect $leaf_net
      foreach item $stretch {
        set sink [lindex $item 0]
        $sink disconnect
        $sink connect $leaf_net
      }
      incr leaf_count
      set stretch {}
    }
    if {$iterm ne ""} {
      lappend stretch $entry
    }
  }
  utl::info FLW 964 [format "%s: %d leaves kept, %d sinks on new leaves, fed from %s beside %s, %.0f um away" \
    [$group getName] [llength $kept] [llength $loose] [$upper getName] [$best_driver getName] [ord::dbu_to_microns $best_dist]]

  # Leaves outside the strip that drove only strip sinks go, with the tree
  # builder's dummy loads on their nets. A dummy load left behind keeps an
  # undriven input, as clkload171 did in the run of 4915552.
  set removed {}
  foreach leaf $emptied {
    set net     [[strip_output $leaf] getNet]
    set dummies {}
    set live    0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $leaf || ![$iterm isInputSignal]} {
        continue
      }
      set output [strip_output $load]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend dummies $load
      } else {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
      incr dummy_count
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    lappend removed $leaf
  }
  set remaining {}
  foreach leaf $leaves {
    if {$leaf ni $removed} {
      lappend remaining $leaf
    }
  }
  set leaves $remaining
}
utl::info FLW 965 "$strip_count strip buffers, $leaf_count new strip leaves, $dummy_count dummy loads removed with emptied leaves"
detailed_placement
