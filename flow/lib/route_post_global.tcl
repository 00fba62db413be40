# ----------------------------------------------------------------------------
# route_post_global.tcl
# Antenna count at global route
# ----------------------------------------------------------------------------

# Antennas are repaired after detailed routing, in the post-route repair.
# repair_antennas here stopped the second pass with GRT-0232, because its
# incremental route refuses the global route's 50 overflows even with
# congestion allowed. The count at this stage is kept for the run record.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
