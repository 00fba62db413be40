# ----------------------------------------------------------------------------
# clock_pre.tcl
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder puts macros and clock gates on one tree of their own,
# balanced only coarsely against the registers. The SRAM clock pins are
# taken off before the tree is built and joined to the register tree after
# it (clock_post.tcl), so that each macro is clocked with the registers
# around it.
set ::dsu_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::dsu_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::dsu_macro_clocks] SRAM clock pins taken off the tree builder"

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Legalization with read data regions
# The tree builder's leaf buffers land in the strips, where the read data
# regions keep out every cell that is not a member (DPL-0036 on 22 leaf
# buffers). Each legalization of this step first lets such cells join.
source [file join [file dirname [info script]] place_read_data.tcl]
if {[info commands ::dsu_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::dsu_stock_detailed_placement
  proc ::detailed_placement {args} {
    read_data_residents
    ::dsu_stock_detailed_placement {*}$args
  }
}
