# ----------------------------------------------------------------------------
# route_post_global.tcl
# Antenna repair with margin
# ----------------------------------------------------------------------------

# The diodes' incremental route stops on any overflow unless congestion is
# allowed again here, as the first route allowed it (GRT-0232).
grt::set_allow_congestion 1

# The flow's own repair works to the rule's exact ratio, and detailed routing
# then lengthens some nets beyond it. A 30% margin leaves room for that.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
