# ----------------------------------------------------------------------------
# route_post_global.tcl
# Antenna repair at global route
# ----------------------------------------------------------------------------

# Diodes go in here, where the router can still give them guides, with a
# ratio margin of 30% for the detours of detailed routing. The repair's
# incremental route refuses any overflow left (GRT-0232, second pass with
# 50 overflows), and then the post-route repair takes every antenna.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_found.log
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  utl::warn FLW 944 "antenna repair at global route stopped ($message), left to the post-route repair"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
