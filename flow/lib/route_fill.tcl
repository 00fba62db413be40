# ----------------------------------------------------------------------------
# route_fill.tcl
# Fill and extraction of the repaired route
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] check_session.tcl]

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_eco_unfilled.odb
read_sdc $::env(RESULTS_DIR)/6_eco_unfilled.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(DSU_ECO_THREADS)

source [file join [file dirname [info script]] route_eco_figures.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database takes its final name last, because make takes that file as
# the sign that the step is complete.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_eco_repaired.odb

eco_extract $::env(RESULTS_DIR)/6_eco_repaired.odb 6_eco_repaired
eco_figures "repaired and routed"

file rename -force $::env(RESULTS_DIR)/6_eco_repaired.odb $::env(RESULTS_DIR)/6_1_fill.odb
