# ----------------------------------------------------------------------------
# route_eco_dummies.tcl
# Floating dummy loads removed from the repaired block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The tree step of the run of 4915552 left one dummy load of the tree
# builder, clkload171, without a driver when the read data strip step
# removed its leaf's net (commit ac797e7 removes such loads with the leaf).
# A buffer or inverter whose input and output both have no net serves
# nothing, so it goes, and fill takes its sites. No wire changes.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_eco_3_filled.odb
read_sdc $::env(RESULTS_DIR)/6_eco_3_filled.sdc

set block   [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {buf|inv} [[$inst getMaster] getName]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 986 "[llength $removed] dummy loads without a net removed: [join $removed {, }]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database takes its final name last, because make takes that file as
# the sign that the step is complete.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_4_cleaned.sdc
write_db $::env(RESULTS_DIR)/6_eco_4_writing.odb
file rename -force $::env(RESULTS_DIR)/6_eco_4_writing.odb $::env(RESULTS_DIR)/6_eco_4_cleaned.odb
