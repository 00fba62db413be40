#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_generic.sh
# Deliberate test bug: an unmapped Yosys gate in the netlist
# ----------------------------------------------------------------------------

set -euo pipefail
netlist=${1:-build/flow/results/sky130hd/dsu/base/1_2_yosys.v}
python3 - "$netlist" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
top = text.rindex("module dsu(")
end = text.index("endmodule", top)
gate = "  \\$_AND_ fault_gate (.A(clk_px), .B(clk_rec), .Y());\n"
open(path, "w").write(text[:end] + gate + text[end:])
PYTHON
grep -q "fault_gate" "$netlist"
