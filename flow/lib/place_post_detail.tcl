# ----------------------------------------------------------------------------
# place_post_detail.tcl
# Supplies and layout picture of the placed block
# ----------------------------------------------------------------------------

# Cells added by repair
global_connect

# Placed layout without the power grid
save_image -width 1600 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(REPORTS_DIR)/3_place.png
