#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_off_tree.sh
# Deliberate test bug: one register clocked straight from its port
# ----------------------------------------------------------------------------

set -euo pipefail
database=${1:-build/flow/results/sky130hd/dsu/base/6_final.odb}
script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT

cat > "$script" <<TCL
read_db $database
set block [ord::get_db_block]
set root  [[\$block findBTerm clk_px] getNet]
foreach inst [\$block getInsts] {
  if {[regexp {__s\w*df} [[\$inst getMaster] getName]]} {
    set pin [\$inst findITerm CLK]
    \$pin disconnect
    \$pin connect \$root
    puts "fault: [\$inst getName]/CLK moved to [\$root getName]"
    break
  }
}
write_db $database
TCL

openroad -exit -no_init -no_splash "$script" | grep "^fault: "
