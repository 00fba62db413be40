# ----------------------------------------------------------------------------
# clock.tcl
# DSU clock tree hook: budgets from the built tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib clock_ports.tcl]
source [file join [file dirname [info script]] .. lib clock_post.tcl]
source [file join [file dirname [info script]] .. lib clock_strips.tcl]
source [file join [file dirname [info script]] .. lib clock_trunk.tcl]
source [file join [file dirname [info script]] .. lib clock_balance.tcl]
source [file join [file dirname [info script]] .. lib clock_gates.tcl]

# Wire rule above the last level
# The tree builder gives its double-spacing rule to the root and gate nets
# only, and in the run of 7ba1a42 coupling made 35% of the routed
# capacitance of the nets above the leaves at the median. Every clock net
# two or more levels above the register leaves takes the rule too: the
# H-tree, the strip feeds and the delay buffers ahead of them. The
# last-level nets keep the default rule, because with the rule on them as
# well the global router ran out of room in the labeler and detoured a
# labeler net by 2.3 mm.
proc clock_feeds_buffers {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![regexp {clkbuf|clkinv} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc clock_above_last_level {net} {
  if {![clock_feeds_buffers $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && ([$output getNet] eq "NULL" || ![clock_feeds_buffers [$output getNet]])} {
        return 0
      }
    }
  }
  return 1
}

set block [ord::get_db_block]
set clock_rule NULL
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set clock_rule [$net getNonDefaultRule]
    break
  }
}
set ruled 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$clock_rule eq "NULL" || $driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"
      || ![regexp {clkbuf|clkinv} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[clock_above_last_level $net]} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
utl::info FLW 969 "$ruled clock nets above the last level take [expr {$clock_rule eq "NULL" ? "no rule" : [$clock_rule getName]}]"

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the port delays are read again
# before repair. Only the port file is read, because a second reading of the
# crossing bounds would merge them into one bound on every path.
set ::clock_tree_built 1
read_sdc $::env(DSU_PORT_SDC)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Register clock edges
# Sign-off holds every register clock pin to 150 ps at tt. The tree step
# holds them to 0.20 ns at ss on the estimate, the bound of the balance,
# and this line gives the step's worst for the run record.
estimate_parasitics -placement
set edge_bound 0.20
set edge_worst 0.0
set edge_pin   ""
set edge_over  0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set edge [get_property $pin slew_max]
  if {$edge > $edge_bound} {
    incr edge_over
  }
  if {$edge > $edge_worst} {
    set edge_worst $edge
    set edge_pin   [get_full_name $pin]
  }
}
utl::info FLW 985 [format "register clock edges at ss: worst %.3f ns at %s, %d over %.2f ns" \
  $edge_worst $edge_pin $edge_over $edge_bound]
