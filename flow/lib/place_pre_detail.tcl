# ----------------------------------------------------------------------------
# place_pre_detail.tcl
# Placement padding before legalization
# ----------------------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one
# site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair buffers on macro read data
source [file join [file dirname [info script]] place_read_data.tcl]
read_data_buffers $read_data_depth
