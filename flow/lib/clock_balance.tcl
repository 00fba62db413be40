# ----------------------------------------------------------------------------
# clock_balance.tcl
# Branch delays matched by clock buffer size
# ----------------------------------------------------------------------------

# The H-tree matches its branches by wire length down to the last level, but
# the last-level nets then run 130 to 750 um to their leaf buffers, so the
# leaves' inputs spread over about 0.26 ns at ss. Each branch whose latest
# sink comes early gets a smaller driver, one size at a time: first the
# last-level buffers, then the leaf buffers. A step is kept only while the
# branch's latest sink stays before the latest sink of its clock and the
# clock edges stay within their bounds.

set ::balance_sizes {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4  sky130_fd_sc_hd__clkbuf_2
}
# Edge bounds at ss, at the register clock pins and at the loads of a
# resized buffer
set ::balance_slew     0.20
set ::balance_net_slew 0.30

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_is_driver {inst} {
  return [regexp {clkbuf|clkinv|dlclkp} [[$inst getMaster] getName]]
}

# Sink pins below a clock buffer, through buffers, inverters and gates
proc balance_sinks {inst} {
  set sinks   {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [balance_output $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || ![$iterm isInputSignal]} {
        continue
      }
      if {[balance_is_driver $load]} {
        lappend pending $load
      } elseif {[info exists ::balance_target([$load getName]/[[$iterm getMTerm] getName])]} {
        lappend sinks [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc balance_key {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc balance_sink_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Clock buffers that drive a sink themselves (leaves), and the buffers that
# drive leaves and nothing else (last level)
proc balance_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [balance_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[info exists ::balance_target([[$iterm getInst] getName]/[[$iterm getMTerm] getName])]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc balance_last_level {leaves} {
  set drivers {}
  foreach leaf $leaves {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set only_buffers 1
    foreach iterm [[[balance_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match *clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        set only_buffers 0
      }
    }
    if {$only_buffers} {
      lappend drivers $inst
    }
  }
  return [lsort -unique $drivers]
}

# One size smaller for every branch that leaves room for it, then every step
# that overshot its target or a slew bound is taken back, and so is every
# step that made its branch earlier, as a small buffer on a light load can.
# The first guess of a step's delay is the step measured on the same branch
# before, or 50 ps. Arrivals read straight after a cell swap came out up to
# 0.13 ns early, so the wire estimate is made again before each reading.
proc balance_round {branches} {
  set tried {}
  foreach inst $branches {
    set master [[$inst getMaster] getName]
    if {![dict exists $::balance_sizes $master]} {
      continue
    }
    set name [$inst getName]
    set sinks [balance_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    set target $::balance_target([balance_key [lindex $sinks 0]])
    set latest [balance_latest $sinks]
    set step [expr {[info exists ::balance_step($name)] ? 2 * $::balance_step($name) : 0.05}]
    if {$latest + $step > $target} {
      continue
    }
    lappend tried [list $inst $master $sinks $latest $target]
  }
  foreach entry $tried {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster [dict get $::balance_sizes $master]]
  }
  estimate_parasitics -placement

  set kept 0
  set undone 0
  foreach entry $tried {
    lassign $entry inst master sinks before target
    set latest [balance_latest $sinks]
    set ::balance_step([$inst getName]) [expr {$latest - $before}]
    if {$latest <= $before || $latest > $target || [balance_sink_slew $sinks] > $::balance_slew
        || [balance_load_slew $inst] > $::balance_net_slew} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set ::balance_step([$inst getName]) 1.0
      incr undone
    } else {
      incr kept
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  return $kept
}

# Edge at the loads of a buffer
proc balance_load_slew {inst} {
  set values {}
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    }
  }
  return [tcl::mathfunc::max {*}$values]
}

# Each sink's target is the latest sink of its own clock
estimate_parasitics -placement
foreach clock [get_clocks *] {
  set pins [all_registers -clock $clock -clock_pins]
  set latest [balance_latest $pins]
  foreach pin $pins {
    set ::balance_target([balance_key $pin]) $latest
  }
  utl::info FLW 956 [format "%s: latest sink %.3f ns before balance" [get_name $clock] $latest]
}

set leaves [balance_leaves]
set last_level [balance_last_level $leaves]

foreach {group branches} [list "last-level" $last_level leaf $leaves] {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    incr total [balance_round $branches]
  }
  utl::info FLW 955 "$total size steps on [llength $branches] $group buffers"
}
