#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_enable.sh
# Deliberate test bug: one scan flop loses its scan enable
# ----------------------------------------------------------------------------

set -euo pipefail
netlist=${1:-build/flow/results/sky130hd/dsu/base/6_final.v}

# The first scan flop of the netlist has its SCE tied low, so it captures
# functional data while the chain shifts.
perl -0pi -e "s/(sky130_fd_sc_hd__s\w*df\w+\s[^;]*?\.SCE\()[^)]*\)/\${1}1'b0)/" "$netlist"
grep -q "\.SCE(1'b0)" "$netlist"
