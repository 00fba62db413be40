# ----------------------------------------------------------------------------
# load.tcl
# Final database, and one corner's views when given
# ----------------------------------------------------------------------------

suppress_message STA 1212

if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DATABASE)

# The tree builder escapes the slashes of names under a kept module, and the
# sign-off extraction writes them plain. The session takes the plain form,
# so that the netlist, the SPEF and the SDC name the same objects.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# The SPEF has flat names that hold slashes, with | as its divider.
if {[info exists ::env(HANDOFF_SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
  read_spef $::env(HANDOFF_SPEF)
  sta::set_path_divider /
  report_parasitic_annotation
}
