# ----------------------------------------------------------------------------
# route_pre_detail.tcl
# Detailed routing on every core
# ----------------------------------------------------------------------------

# Detailed routing is the longest step of the flow by far, and nothing else
# of the flow runs beside it.
set_thread_count $::env(DSU_ROUTE_THREADS)
