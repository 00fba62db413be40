# ----------------------------------------------------------------------------
# clock_balance.tcl
# Branch delays matched by delay buffers and buffer size
# ----------------------------------------------------------------------------

# The H-tree matches its branches by wire length down to the last level, but
# the last-level nets then run 130 to 750 um to their leaf buffers, so the
# leaves' inputs spread over about 0.26 ns at ss. Every sink gets the latest
# arrival of its clock and kind (register or SRAM pin) as its target. Each
# branch whose sinks all come early by more than a delay buffer gets one
# ahead of its topmost buffer, round by round, and the rest is taken up by
# smaller drivers on the last two levels.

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

proc balance_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc balance_key {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Least margin of the pins to their targets
proc balance_slack {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {expr {$::balance_target([balance_key $pin]) - [get_property $pin arrival_max_rise]}}]]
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
# that overshot a target or a slew bound is taken back, and so is every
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
    set slack [balance_slack $sinks]
    set step [expr {[info exists ::balance_step($name)] ? 2 * $::balance_step($name) : 0.05}]
    if {$slack < $step} {
      continue
    }
    lappend tried [list $inst $master $sinks $slack]
  }
  foreach entry $tried {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster [dict get $::balance_sizes $master]]
  }
  estimate_parasitics -placement

  # An undone step loads its driver's net again, so the kept steps are
  # checked once more after each round of undoing.
  set pending $tried
  while {[llength $pending]} {
    set kept {}
    foreach entry $pending {
      lassign $entry inst master sinks before
      set slack [balance_slack $sinks]
      set ::balance_step([$inst getName]) [expr {$before - $slack}]
      if {$slack >= $before || $slack < 0 || [balance_sink_slew $sinks] > $::balance_slew
          || [balance_load_slew $inst] > $::balance_net_slew} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set ::balance_step([$inst getName]) 1.0
      } else {
        lappend kept $entry
      }
    }
    if {[llength $kept] == [llength $pending]} {
      break
    }
    set pending $kept
    estimate_parasitics -placement
  }
  return [llength $pending]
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

# Least slack to its target among the sinks below each clock cell
proc balance_slacks {} {
  set slacks [dict create]
  foreach key [array names ::balance_target] {
    set pin   [sta::find_pin $key]
    set slack [expr {$::balance_target($key) - [get_property $pin arrival_max_rise]}]
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![balance_is_driver [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      if {![dict exists $slacks $inst] || [dict get $slacks $inst] > $slack} {
        dict set slacks $inst $slack
      }
      set iterm [balance_input $inst]
    }
  }
  return $slacks
}

proc balance_input {inst} {
  set iterm [$inst findITerm A]
  return [expr {$iterm eq "NULL" ? [$inst findITerm CLK] : $iterm}]
}

# A delay buffer beside a clock cell, between the cell and its input net
proc balance_insert {inst cell index} {
  set block [ord::get_db_block]
  set input [balance_input $inst]
  set net   [$input getNet]
  set delay_net [odb::dbNet_create $block clknet_delay_$index]
  $delay_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delay_net
  $input connect $delay_net
  return $buffer
}

proc balance_remove {buffer} {
  set net       [[$buffer findITerm A] getNet]
  set delay_net [[$buffer findITerm X] getNet]
  foreach iterm [$delay_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach clock [get_clocks *] {
  foreach kind {register macro} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_memory] == ($kind eq "macro")} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set latest [balance_latest $pins]
    foreach pin $pins {
      set ::balance_target([balance_key $pin]) $latest
    }
    utl::info FLW 956 [format "%s: latest %s %.3f ns before balance" [get_name $clock] $kind $latest]
  }
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# A branch takes a delay buffer where its least slack is at least the delay
# of one, and its driver's slack is less, so that the buffer goes as high in
# the tree as it can. The delay counted is the change in the branch's slack,
# which is about 0.1 ns less than the buffer's own delay, because the buffer
# also sharpens the edge at the cell it drives. The first guess is 0.20 ns,
# and each round uses the mean of the rounds before. A buffer that pushed a
# sink past its target is taken out again, and its branch is left to the
# branches below it.
set delay_cell  sky130_fd_sc_hd__clkbuf_2
set delay_guess 0.20
set delays      {}
set inserted    0
set named       0
for {set round 0} {$round < 8} {incr round} {
  set slacks [balance_slacks]
  set chosen {}
  dict for {inst slack} $slacks {
    if {$slack < $delay_guess || [info exists rejected($inst)]} {
      continue
    }
    set driver [[[balance_input $inst] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $slacks [$driver getInst]] && ![info exists rejected([$driver getInst])]
        && [dict get $slacks [$driver getInst]] >= $delay_guess} {
      continue
    }
    lappend chosen $inst $slack
  }
  if {[llength $chosen] == 0} {
    break
  }
  set buffers {}
  foreach {inst slack} $chosen {
    lappend buffers [balance_insert $inst $delay_cell $named] $inst $slack
    incr named
  }
  estimate_parasitics -placement

  # Taking a buffer out loads its driver's net again, so the others are
  # checked once more after each removal.
  set removed 0
  set pending $buffers
  while {[llength $pending]} {
    set slacks [balance_slacks]
    set kept {}
    foreach {buffer inst before} $pending {
      set after [dict get $slacks $buffer]
      if {$after < 0} {
        balance_remove $buffer
        set rejected($inst) 1
        incr removed
      } else {
        lappend kept $buffer $inst $before
      }
    }
    if {[llength $kept] == [llength $pending]} {
      break
    }
    set pending $kept
    estimate_parasitics -placement
  }
  foreach {buffer inst before} $pending {
    lappend delays [expr {$before - [dict get $slacks $buffer]}]
  }
  if {[llength $delays]} {
    set delay_guess [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  incr inserted [expr {[llength $buffers] / 3 - $removed}]
  utl::info FLW 959 [format "round %d: %d delay buffers, %d taken out, next guess %.3f ns" $round \
    [expr {[llength $buffers] / 3}] $removed $delay_guess]
}
utl::info FLW 960 "$inserted delay buffers ahead of early branches"

# ----------------------------------------------------------------------------
# Driver sizes
# ----------------------------------------------------------------------------

set leaves [balance_leaves]
set last_level [balance_last_level $leaves]

foreach {group branches} [list "last-level" $last_level leaf $leaves] {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    incr total [balance_round $branches]
  }
  utl::info FLW 955 "$total size steps on [llength $branches] $group buffers"
}
