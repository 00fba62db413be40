# ----------------------------------------------------------------------------
# route_post_global.tcl
# Antenna repair with margin
# ----------------------------------------------------------------------------

# The flow's own repair works to the rule's exact ratio, and detailed routing
# then lengthens some nets beyond it. A 30% margin leaves room for that.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
