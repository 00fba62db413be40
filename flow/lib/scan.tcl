# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# The scan twin of a kit flop carries an "s" after the library prefix
# (dfrtp_1 and sdfrtp_1, edfxtp_1 and sedfxtp_1).
proc scan_twin {master} {
  if {![regexp {^(.*__)(e?df.*)$} [$master getName] -> prefix base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster "${prefix}s${base}"]
  if {$twin eq "NULL"} {
    error "flop [$master getName] has no scan twin"
  }
  return $twin
}

proc scan_swap_flops {enable_port} {
  set block       [ord::get_db_block]
  set enable_net  [[$block findBTerm $enable_port] getNet]
  set swapped     0

  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }

    # The twin has two more pins, so the flop is rebuilt under its own name
    set name   [$inst getName]
    set group  [$inst getGroup]
    set module [$inst getModule]
    set pins   {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $flop
    }
    incr swapped
  }

  utl::info FLW 911 "Swapped $swapped flops for scan flops."
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N}} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# A clock pin is followed back through buffers, inverters and clock gates to
# its port, so the port names the flop's domain.
proc scan_clock_root {inst} {
  set iterm [scan_clock_pin $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell       [$driver getInst]
    set inputs     [scan_inputs $cell]
    set gate_clock [scan_clock_pin $cell]
    if {$gate_clock ne "NULL"} {
      set iterm $gate_clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes its D from another domain's register, or
# from a constant in a reset synchronizer.
proc scan_is_first_stage {flop root} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[scan_is_flop $source]} {
    return [expr {[scan_clock_root $source] ne $root}]
  }
  return [expr {[llength [scan_inputs $source]] == 0}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_output_net {flop} {
  set iterm [$flop findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties every scan output low. The tie is traced back from the port
# through the port buffer, and the load next to the tie moves to the last
# flop's output.
proc scan_drive_port {bterm net} {
  set block    [ord::get_db_block]
  set load     $bterm
  set port_net [$bterm getNet]
  while {[set driver [scan_driver $port_net]] ne "NULL"} {
    set inputs [scan_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      break
    }
    set load     [lindex $inputs 0]
    set port_net [$load getNet]
  }
  set tie [scan_driver $port_net]

  if {$load eq $bterm} {
    lassign $::env(SCAN_PORT_BUFFER) cell input output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
      "[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]_scan_buffer"]
    # The buffer goes inside the core edge at its pin, so that the flop's
    # net, which repair buffers, takes the distance. Placed at the chain
    # end, the buffer of scan_out[6] drove 2.95 mm of wire to its pin and
    # read 2.45 ns of slew at ss after the post-route repair.
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$tie ne "NULL"} {
      $tie disconnect
    }
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $port_net
  } else {
    $load connect $net
  }

  if {$tie ne "NULL"} {
    set tie_net [$tie getNet]
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

# Flops are ordered along a snake of horizontal bands and cut into chains of
# equal length, so that every link joins near neighbours.
proc scan_order {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x   [$box xMin]
    set y   [$box yMin]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_stitch_by_location {chains in_port out_port} {
  set block [ord::get_db_block]
  set band  [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend domains [scan_clock_root $inst] $inst
    }
  }
  foreach root [dict keys $domains] {
    if {![dict exists $chains $root]} {
      error "[llength [dict get $domains $root]] scan flops on clock '$root' have no chain"
    }
  }

  set chain 0
  foreach {root count} $chains {
    set flops [scan_order [dict get $domains $root] $band]
    set total [llength $flops]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
      set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
      set links  [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length

      # End no chain on a synchronizer's first stage
      set tail [expr {$length - 1}]
      while {$tail > 0 && [scan_is_first_stage [lindex $links $tail] $root]} {
        incr tail -1
      }
      set links [concat [lreplace $links $tail $tail] [list [lindex $links $tail]]]

      set net [scan_input_net [$block findBTerm "${in_port}\[$chain\]"]]
      foreach flop $links {
        [$flop findITerm SCD] connect $net
        set net [scan_output_net $flop]
      }
      scan_drive_port [$block findBTerm "${out_port}\[$chain\]"] $net

      utl::info FLW 912 "Scan chain $chain on $root: $length flops."
      incr chain
    }
  }
}
