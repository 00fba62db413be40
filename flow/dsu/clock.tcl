# ----------------------------------------------------------------------------
# clock.tcl
# DSU clock tree hook: budgets from the built tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib clock_ports.tcl]
source [file join [file dirname [info script]] .. lib clock_post.tcl]
source [file join [file dirname [info script]] .. lib clock_trunk.tcl]
source [file join [file dirname [info script]] .. lib clock_balance.tcl]
source [file join [file dirname [info script]] .. lib clock_gates.tcl]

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
