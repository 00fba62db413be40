# ----------------------------------------------------------------------------
# route_extract.tcl
# Routed wire extraction at every corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_session.tcl]

read_db $::env(EXTRACT_DATABASE)

define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file [check_rules_file $corner]
  write_spef $::env(EXTRACT_STEM)_$corner.spef
}
