# ----------------------------------------------------------------------------
# place_congestion.tcl
# Trial global route of the placed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "3_place.odb"}]
load_design $database 2_floorplan.sdc

source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

# Congestion map without the power grid
save_image -width 1600 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/3_congestion.png
