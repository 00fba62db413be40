#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# routed_slow.sh
# Deliberate test bug: delay cells ahead of the routed worst endpoint
# ----------------------------------------------------------------------------

set -euo pipefail
database=${1:-build/flow/results/sky130hd/dsu/base/6_final.odb}
script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT

cat > "$script" <<TCL
source flow/lib/check_session.tcl
check_read_views slow build/kit/views.json
check_read_design $database constraints/dsu_func.sdc build/kit/rc/layer_rc.tcl
estimate_parasitics -placement

# Worst setup endpoint, recovery checks aside
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
  if {![string match *recovery* [\$path_end check_role]]} {
    set endpoint [get_property \$path_end endpoint]
    break
  }
}
set block [ord::get_db_block]
set iterm [sta::sta_to_db_pin \$endpoint]
set inst  [\$iterm getInst]
set net   [\$iterm getNet]
set delay [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
lassign [\$inst getLocation] x y

# Four delay cells in a row on that pin
for {set index 0} {\$index < 4} {incr index} {
  set cell [odb::dbInst_create \$block \$delay fault_delay_\$index]
  \$cell setLocation \$x \$y
  \$cell setPlacementStatus PLACED
  \$iterm disconnect
  [\$cell findITerm A] connect \$net
  set net [odb::dbNet_create \$block fault_delay_net_\$index]
  [\$cell findITerm X] connect \$net
  \$iterm connect \$net
}
puts "fault: four delay cells ahead of [get_full_name \$endpoint]"
write_db $database
TCL

openroad -exit -no_init -no_splash "$script" | grep "^fault: "
