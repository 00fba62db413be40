# ----------------------------------------------------------------------------
# route_eco_figures.tcl
# Post-route repair figures and extraction
# ----------------------------------------------------------------------------

proc eco_figures {title} {
  set hold {}
  foreach corner $::env(CORNERS) {
    lappend hold [format "%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
  }
  utl::info FLW 921 [format "%-22s setup WNS %.3f ns TNS %.1f ns %d endpoints, hold %s ns, %d slew %d capacitance" \
    $title [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max] [join $hold ", "] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every corner is extracted from the routed wires with the rules that
# sign-off takes for it (max at slow, min at fast). The platform's single
# rule set in the final report sits between the two and would hide part of
# a setup or hold miss. Nets that repair adds or changes have no extracted
# values; the repair estimates them from its parasitics source until they
# are routed and extracted again (route_eco.tcl).
#
# Extraction runs in a session of its own and is read back as SPEF, because
# it leaves the wires of the database in an order that detailed routing
# later rejects (DRT-1010, non-orthogonal wire).
set eco_extract_script [file join [file dirname [info script]] route_extract.tcl]

proc eco_extract {database stem} {
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_STEM)     $::env(RESULTS_DIR)/$stem
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(DSU_ECO_THREADS) \
    $::eco_extract_script >& $::env(LOG_DIR)/${stem}_extract.log
  eco_read_spef $stem
}

proc eco_read_spef {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
