# ----------------------------------------------------------------------------
# route_eco_clock.tcl
# Register skew repair on the extracted clock tree
# ----------------------------------------------------------------------------

# The balance of the tree step (clock_balance.tcl) matches branch delays on
# the placement estimate, and routing then moves them. On the routed block
# of c3e3e94, extracted at ss, the last-level net
# clknet_8_32__leaf_clk_px_regs read 135 fF against 67 fF on the estimate,
# the four leaves behind its delay buffers came 0.16 ns later than the tree
# step had them and set the insertion at 4.039 ns, and the earliest leaves
# came 0.05 to 0.08 ns earlier (runs/closure8.rst). The last repair round
# therefore reads the clk_px register arrivals on the extraction and makes
# one change at a time:
# - where the latest register hangs behind a delay buffer of the balance
#   (clock_delay_*), the buffer is taken out and its loads move to its
#   input net; else its leaf buffer takes the next larger size;
# - the earliest register's leaf buffer takes the next smaller size of the
#   balance's list.
# A change stays only where the register spread narrows, setup WNS and the
# count of failing setup endpoints get no worse, hold slack at each corner
# stays at least the lower of its value before and the hold margin, no slew
# or capacitance violation is added, and the leaf's register pins keep an
# edge within the balance's bound. Any other change is undone, and its cell
# is not tried again. The round then routes the nets of the changed cells
# with the rest of its changes (route_eco.tcl).
#
# Nets whose pins change here have no extraction left; the timer estimates
# them from the placement, as it does the nets that repair_design changes.

set ::eco_clock_sizes {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
# Edge bound at the register clock pins at ss, as in clock_balance.tcl
set ::eco_clock_slew 0.20

proc eco_clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Instance that drives the net on a pin, or "" for a port
proc eco_clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

proc eco_clock_master {name} {
  return [get_property [get_lib_cells -of_objects [get_cells $name]] name]
}

# Arrivals of the registers, earliest first, as {arrival pin-name} pairs
proc eco_clock_arrivals {pins} {
  set rows {}
  foreach pin $pins {
    lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $rows]
}

proc eco_clock_arrival {state pin} {
  return [dict get $state arrival $pin]
}

proc eco_clock_state {pins} {
  set rows [eco_clock_arrivals $pins]
  set arrival [dict create]
  foreach row $rows {
    dict set arrival [lindex $row 1] [lindex $row 0]
  }
  set hold {}
  foreach corner $::env(CORNERS) {
    lappend hold [sta::worst_slack -min -scene $corner]
  }
  return [dict create rows $rows arrival $arrival \
            min [lindex $rows 0 0] max [lindex $rows end 0] \
            spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] \
            wns [sta::worst_slack -max] fails [sta::endpoint_violation_count max] hold $hold \
            slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
}

# Largest edge at the register clock pins that a leaf drives
proc eco_clock_leaf_slew {leaf} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins $leaf/X]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Reason to undo a change, or "" to keep it. A change aimed at the latest
# register must take that register at least 3 ps earlier, and one aimed at
# the earliest at least 3 ps later, and neither may widen the spread by more
# than 2 ps: where several leaves of one branch come equally late, the
# spread narrows only once all of them have moved, and each larger leaf adds
# load on the net that feeds its neighbours.
proc eco_clock_verdict {before after side pin leaf} {
  set moved [expr {[eco_clock_arrival $after $pin] - [eco_clock_arrival $before $pin]}]
  if {($side eq "late" && $moved > -0.003) || ($side eq "early" && $moved < 0.003)} {
    return [format "%s moved by %+.3f ns" $pin $moved]
  }
  if {[dict get $after spread] > [dict get $before spread] + 0.002} {
    return [format "spread %.3f ns, %.3f before" [dict get $after spread] [dict get $before spread]]
  }
  if {[dict get $after wns] < [dict get $before wns] - 0.001} {
    return [format "setup WNS %.3f ns, %.3f before" [dict get $after wns] [dict get $before wns]]
  }
  if {[dict get $after fails] > [dict get $before fails]} {
    return "[dict get $after fails] failing setup endpoints, [dict get $before fails] before"
  }
  foreach corner $::env(CORNERS) old [dict get $before hold] new [dict get $after hold] {
    if {$new < min($old, $::env(HOLD_SLACK_MARGIN)) - 0.001} {
      return [format "hold %.3f ns at %s, %.3f before" $new $corner $old]
    }
  }
  if {[dict get $after slew] > [dict get $before slew] || [dict get $after cap] > [dict get $before cap]} {
    return "slew or capacitance violations added"
  }
  if {$leaf ne "" && [eco_clock_leaf_slew $leaf] > $::eco_clock_slew} {
    return [format "register clock edge %.3f ns under %s" [eco_clock_leaf_slew $leaf] $leaf]
  }
  return ""
}

# A delay buffer out and its loads on its input net; returns what undoes it.
# Its output net stays, with its wires and without pins, until the step
# ends, so that an undone removal finds the net as it was and the round
# keeps its route. The undo goes through the database, whose changes the
# timer follows, since the timer's make_instance leaves the supply pins
# unconnected.
proc eco_clock_remove {name} {
  set inst    [[ord::get_db_block] findInst $name]
  set in_net  [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set out_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
  set loads   [lmap pin [get_pins -of_objects [get_nets $out_net] -filter "direction==input"] {get_full_name $pin}]
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {POWER GROUND}} {
      lappend supplies [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  set undo [dict create name $name master [eco_clock_master $name] in_net $in_net out_net $out_net loads $loads \
              supplies $supplies location [$inst getLocation] orient [$inst getOrient]]
  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  disconnect_pin $in_net $name/A
  disconnect_pin $out_net $name/X
  delete_instance $name
  return $undo
}

proc eco_clock_restore {undo} {
  set block   [ord::get_db_block]
  set name    [dict get $undo name]
  set inst    [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $undo master]] $name]
  set in_net  [$block findNet [dict get $undo in_net]]
  set out_net [$block findNet [dict get $undo out_net]]
  lassign [dict get $undo location] x y
  $inst setOrient [dict get $undo orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} [dict get $undo supplies] {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  foreach load [dict get $undo loads] {
    set cut [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$cut - 1}]]] findITerm [string range $load [expr {$cut + 1}] end]]
    $iterm disconnect
    $iterm connect $out_net
  }
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
}

proc eco_clock_resize {name step} {
  set master [eco_clock_master $name]
  set index [lsearch -exact $::eco_clock_sizes $master]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $::eco_clock_sizes]} {
    return ""
  }
  replace_cell [get_cells $name] [lindex $::eco_clock_sizes $next]
  return $master
}

# Candidate changes for the latest and the earliest register, untried ones
# first: {kind cell leaf}
proc eco_clock_late_candidates {pin tried} {
  set leaf [eco_clock_driver [get_pins $pin]]
  if {$leaf eq ""} {
    return {}
  }
  set candidates {}
  set above [eco_clock_driver [get_pins $leaf/A]]
  if {[string match clock_delay_* $above] && ![dict exists $tried remove/$above]} {
    lappend candidates [list remove $above $leaf]
  }
  if {![dict exists $tried up/$leaf]} {
    lappend candidates [list up $leaf $leaf]
  }
  return $candidates
}

proc eco_clock_early_candidates {pin tried} {
  set leaf [eco_clock_driver [get_pins $pin]]
  if {$leaf eq "" || [dict exists $tried down/$leaf]} {
    return {}
  }
  return [list [list down $leaf $leaf]]
}

proc eco_clock_skew {clock target limit} {
  set pins  [eco_clock_registers $clock]
  set state [eco_clock_state $pins]
  utl::info FLW 981 [format "%s registers %.3f to %.3f ns, spread %.3f ns before the skew repair" \
    $clock [dict get $state min] [dict get $state max] [dict get $state spread]]
  set tried [dict create]
  set kept {}
  set emptied {}
  set start [clock seconds]
  for {set step 0} {$step < $limit && [dict get $state spread] > $target} {incr step} {
    set rows  [dict get $state rows]
    set mean  [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
    set latest   [lindex $rows end 1]
    set earliest [lindex $rows 0 1]
    set late  [lmap candidate [eco_clock_late_candidates $latest $tried] {list late $latest {*}$candidate}]
    set early [lmap candidate [eco_clock_early_candidates $earliest $tried] {list early $earliest {*}$candidate}]
    if {[dict get $state max] - $mean >= $mean - [dict get $state min]} {
      set candidates [concat $late $early]
    } else {
      set candidates [concat $early $late]
    }
    # The step ends where neither the latest nor the earliest register has
    # a change left.
    if {![llength $candidates]} {
      break
    }
    lassign [lindex $candidates 0] side pin kind cell leaf
    dict set tried $kind/$cell 1
    switch $kind {
      remove {
        set undo [eco_clock_remove $cell]
      }
      up {
        set undo [eco_clock_resize $cell 1]
      }
      down {
        set undo [eco_clock_resize $cell -1]
      }
    }
    if {$undo eq ""} {
      continue
    }
    set after  [eco_clock_state $pins]
    set reason [eco_clock_verdict $state $after $side $pin $leaf]
    set elapsed [expr {[clock seconds] - $start}]
    if {$reason eq ""} {
      lappend kept "$kind $cell"
      if {$kind eq "remove"} {
        lappend emptied [dict get $undo out_net]
      }
      utl::info FLW 982 [format "%s %s kept: spread %.3f ns (%.3f to %.3f), setup WNS %.3f ns, %d s" \
        $kind $cell [dict get $after spread] [dict get $after min] [dict get $after max] [dict get $after wns] $elapsed]
      set state $after
    } else {
      if {$kind eq "remove"} {
        # The restored output net keeps its wires but loses its extracted
        # values in the timer, which then reads its leaf too early, so the
        # leaf is not tried again either.
        eco_clock_restore $undo
        dict set tried up/$leaf 1
        dict set tried down/$leaf 1
      } else {
        replace_cell [get_cells $cell] $undo
      }
      utl::info FLW 983 "$kind $cell undone: $reason, $elapsed s"
      set state [eco_clock_state $pins]
    }
  }
  # The output nets of the buffers taken out go, with their wires.
  foreach net $emptied {
    odb::dbNet_destroy [[ord::get_db_block] findNet $net]
  }
  utl::info FLW 984 [format "%s registers %.3f to %.3f ns, spread %.3f ns after %d changes" \
    $clock [dict get $state min] [dict get $state max] [dict get $state spread] [llength $kept]]
  return $kept
}
