# ----------------------------------------------------------------------------
# place_post_floorplan.tcl
# Scan flops in place of every register
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops $::env(SCAN_ENABLE_PORT)

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Tie cells are placed at their loads, so those of macro side pins start on a
# macro or in its channel.
source [file join [file dirname [info script]] place_keepout.tcl]

place_clear_keepouts
