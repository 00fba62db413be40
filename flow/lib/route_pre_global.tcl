# ----------------------------------------------------------------------------
# route_pre_global.tcl
# Global routing capacity and layers
# ----------------------------------------------------------------------------

# The stock 0.2 on every layer left met1 and met2 crowded near the cell pins
# and met3 and met4 under-used, so capacity is taken mostly from the lower
# layers. These are set here, not at the floorplan, because the placer reads
# them too and would inflate cells. On the first pass's clock-tree database,
# 0.60, 0.45, 0.20 and 0.15 in place of 0.45, 0.35, 0.1 and 0.1 took the
# first detailed-routing pass from 58,741 to 43,579 violations, though
# global routing then reported 540 overflows, 249 of them in one 250 um
# square of the delta E unit's term tables.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

# The clock layers hold only the nets above the leaves. Leaf nets take the
# signal layers, 93% met1 and met2 on the second pass, which delayed no
# register by more than 17 ps at ss.
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each
# side in every legalisation of this step.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flow passes GLOBAL_ROUTE_ARGS to the first route only, and its
# incremental routes after each repair stop on any overflow left. Every
# later route of this step allows it too, so that the few overflowing cells
# are left to detailed routing and read from the log.
if {[info commands ::dsu_stock_global_route] eq ""} {
  rename ::global_route ::dsu_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::dsu_stock_global_route {*}$args
  }
}

# Read data regions
source [file join [file dirname [info script]] place_read_data.tcl]
read_data_release
