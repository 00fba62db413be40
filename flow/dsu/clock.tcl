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

# Wire rule above the leaves
# The tree builder gives its double-spacing rule to the root and gate nets
# only. In the run of 7ba1a42 coupling made 35% of the routed capacitance of
# the H-tree and last-level nets at the median and up to 49% in the labeler,
# which the wire estimate does not see. Every clock net that drives only
# clock buffers and inverters takes the rule too.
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
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![regexp {clkbuf|clkinv} [[[$iterm getInst] getMaster] getName]]} {
        set loads 0
        break
      }
      incr loads
    }
  }
  if {$loads} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
utl::info FLW 969 "$ruled clock nets above the leaves take [expr {$clock_rule eq "NULL" ? "no rule" : [$clock_rule getName]}]"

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
