# ----------------------------------------------------------------------------
# physical.mk
# DSU floorplan, placement, clock tree and routing
# ----------------------------------------------------------------------------

DSU_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_LIB_DIR := $(abspath $(DSU_FLOW_DIR)/../lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is a goal since RTL freeze, so it is fixed here, not sized
# from the netlist. It is the outline that 46% utilization and an aspect
# ratio of 0.5 gave the netlist of commit 9df99f0 (99,887 cells), with a
# 10 um margin. Sized from the netlist of 45e247e (101,097 cells), the die
# came to 6,505,000 um2, over the goal of 6,500,000.
export DIE_AREA           = 0 0 3590.535 1805.265
export CORE_AREA          = 10.12 10.88 3580.18 1795.20

export FOOTPRINT_TCL      = $(DSU_FLOW_DIR)/floorplan.tcl

export POST_FLOORPLAN_TCL = $(FLOW_LIB_DIR)/place_post_floorplan.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL            = $(DSU_FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement keeps the half-cycle read data and merge paths
# short. The routability loop is off, because its estimate saw a third of
# the tiles overflow where a trial global route of the same placement found
# none, and the loop never reached its target.
#
# The first pass placed at a density of 0.60, though its cells fill only 28%
# of the free area. In 20 um bins of its global-routed database, 935 of 5,737
# bins were above 70% cell area and the densest held 1.2 pins per square um,
# three times the mean. Detailed routing began with 58,741 violations and
# its last markers sat in those bins of the delta E unit. At 0.45 the cells
# take about 70% of the free area, and every bin gets a quarter more room.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB_DIR)/place_post_global.tcl

# Repair holds slew and capacitance this far inside their limits. On the
# 500 worst setup paths of the third pass's routed block, extracted wire
# capacitance over the placement estimate had a median of 1.00, 1.09 at the
# 90th percentile and 1.21 at the 95th, so 20% covers all but the nets that
# detour round macros.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20
export PRE_DETAIL_PLACE_TCL   = $(FLOW_LIB_DIR)/place_pre_detail.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB_DIR)/place_post_detail.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are numbered in the order of this list, by clock port and count
export SCAN_CHAINS      = clk_px 7 clk_rec 1
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_PORT_BUFFER = sky130_fd_sc_hd__buf_2 A X

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_BUF_LIST          = $(KIT_CLOCK_BUFFERS)

# The tree builder cuts the core into equal areas, and the labeler's registers
# stand about five times as dense as the delta E unit's. On the second pass
# the last H-tree level therefore drove from 3 to 23 clkbuf_16 leaf buffers,
# with edges of 0.12 to 0.48 ns at ss, and the leaf delay follows that edge.
# clkbuf_8 leaves (half the input capacitance) and an unbalance ratio of
# 0.52 in place of 0.6 give every last-level buffer 6 to 10 leaves. CTS_ARGS
# replaces the flow's own arguments, so the buffer list is repeated.
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets \
                               -buf_list {$(KIT_CLOCK_BUFFERS)} \
                               -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
                               -clustering_unbalance_ratio 0.52
export PRE_CTS_TCL           = flow/lib/clock_pre.tcl
export HOLD_SLACK_MARGIN     = 0.15
export SETUP_SLACK_MARGIN    = 0.0

# Repair waits for the hook, which reads the port budgets again with the
# tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = flow/dsu/clock.tcl
export DSU_PORT_SDC          = constraints/dsu_func_ports.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A few overflowing cells in the logic are left to detailed routing rather
# than failing the step. The overflow is read from the step's log.
export PRE_GLOBAL_ROUTE_TCL  = flow/lib/route_pre_global.tcl

# The step's repairs on global-route parasitics took 55 minutes and ended in
# overflow, so global routing does not repair timing. Antennas are repaired
# in this step's hook, and whatever is left by the post-route repair.
export SKIP_INCREMENTAL_REPAIR       = 1
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export POST_GLOBAL_ROUTE_TCL = flow/lib/route_post_global.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_DETAIL_ROUTE_TCL  = flow/lib/route_pre_detail.tcl
export DSU_ROUTE_THREADS     = 14

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# A trial on a routed database that still has violations can cut detailed
# routing short with DSU_ECO_ROUTE_PASSES. The flow leaves it unset.
export DSU_ECO_THREADS       = 8
# Antennas are repaired once before the first detailed route of the repair,
# and then in at most this many rounds of repair and detailed routing. On
# the second pass, two rounds after routing took 721 nets to 64 and 18, at
# about 50 minutes a round. Since the repair routes only changed nets, a
# round takes about 13 minutes, and one round left 2 nets in the run of
# 7751ef4 and 3 in the first round of the detour trial, so a second round
# runs where the first leaves any.
export DSU_ECO_ANTENNA_ROUNDS = 2
