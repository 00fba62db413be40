# ----------------------------------------------------------------------------
# clock_ports.tcl
# Clock port buffers at the pins
# ----------------------------------------------------------------------------

# The tree builder puts each root buffer near the middle of its sinks, so
# the port's own driver charged about a millimetre of wire. On the first
# pass that gave 1.85 ns of slew at the root of clk_px and 1.94 ns at
# clk_rec, above the 1.0 ns limit, and 1.4 ns of insertion ahead of the tree.
# A clock buffer right inside the core edge at each pin takes over the wire.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# insert_buffer stops with EST-0104 on parasitics older than the last netlist
# edit, so they are estimated afresh first.
estimate_parasitics -placement

foreach port {clk_px clk_rec} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
detailed_placement
