# ----------------------------------------------------------------------------
# pdn.tcl
# DSU power grid on met1, met4 and met5
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# The met5 straps are the block's supply pins. Each net has one strap every
# 180 um, half a pitch from the other net's.
set strap_width 3.2
set strap_pitch 180.0

# A strap across a macro's edge loses its vias to the cut met4 straps there,
# so the offset is chosen to keep every strap clear of the macro edges.
set block   [ord::get_db_block]
set core_y  [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set edges   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set best_offset 0.0
set best_clearance -1.0
for {set offset 10.0} {$offset < $strap_pitch / 2 + 10.0} {set offset [expr {$offset + 0.5}]} {
  set clearance 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_y - $offset + 10 * $strap_pitch, $strap_pitch / 2)}]
    set clearance [expr {min($clearance, $phase, $strap_pitch / 2 - $phase)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset    $offset
  }
}
utl::info FLW 921 [format "met5 straps at offset %.1f um, %.1f um from the nearest macro edge" \
  $best_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$best_offset - $strap_width / 2}] -spacing [expr {$strap_pitch / 2 - $strap_width}]

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
