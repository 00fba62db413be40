# ----------------------------------------------------------------------------
# route_pre_detail.tcl
# Detailed routing on every core
# ----------------------------------------------------------------------------

# Detailed routing is the longest step of the flow by far, and nothing else
# of the flow runs beside it.
set_thread_count $::env(DSU_ROUTE_THREADS)

# Top-level names with a bus index inside
# The extracted SPEF escapes a name such as scan_out[0]_scan_buffer, and
# OpenSTA then finds neither the instance nor its nets, so power, IR drop
# and the RC correlation stopped on the first routed trial. Such names are
# rewritten before the wires that the SPEF will describe exist.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[string first / $name] < 0 && [regexp {\[[0-9]+\].} $name]} {
    $object rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
    incr renamed
  }
}
utl::info FLW 930 "$renamed top-level names with an inner bus index rewritten"

# Cell cuts missing from the cell LEF
source [file join [file dirname [info script]] route_cell_cuts.tcl]
