# ----------------------------------------------------------------------------
# clock_gates.tcl
# Early clock gate branches delayed to the register tree
# ----------------------------------------------------------------------------

# The tree builder puts the clock gates on a tree of their own and matches
# its latency to the register tree with delay buffers, so a gate's registers
# can arrive well ahead of the ungated ones. Each gate whose earliest
# register leads the earliest ungated register gets clock buffers ahead of
# its clock pin, one at a time, as long as its latest register stays behind
# the latest ungated one.

# Clock pin of the gate that a register hangs from, through clock buffers
proc clock_gate_pin {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *dlclkp* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

proc clock_gate_range {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set buffer_cell sky130_fd_sc_hd__clkbuf_2
estimate_parasitics -placement

set count 0
foreach clock [get_clocks *] {
  set ungated {}
  set gates   {}
  array unset gated
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set gate_pin [clock_gate_pin $pin]
    if {$gate_pin eq ""} {
      lappend ungated $pin
      continue
    }
    set name [get_full_name $gate_pin]
    if {![info exists gated($name)]} {
      lappend gates $gate_pin
    }
    lappend gated($name) $pin
  }
  if {[llength $ungated] == 0} {
    continue
  }
  lassign [clock_gate_range $ungated] first last

  set added 0
  foreach gate_pin $gates {
    set registers $gated([get_full_name $gate_pin])
    # First guess of a buffer's delay at ss
    set delay 0.25
    for {set step 0} {$step < 4} {incr step} {
      lassign [clock_gate_range $registers] gate_first gate_last
      if {$gate_first >= $first || $gate_last + $delay > $last} {
        break
      }
      set before [get_property $gate_pin arrival_max_rise]
      lassign [[sta::sta_to_db_pin $gate_pin] getAvgXY] found x y
      insert_buffer -buffer_cell $buffer_cell -load_pins $gate_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_gate_delay_$count -net_name clock_gate_delay_$count
      incr count
      incr added
      estimate_parasitics -placement
      set delay [expr {[get_property $gate_pin arrival_max_rise] - $before}]
    }
  }
  utl::info FLW 915 [format "%s: %d clock buffers ahead of %d gates, ungated registers %.3f to %.3f ns" \
    [get_name $clock] $added [llength $gates] $first $last]
}
detailed_placement
