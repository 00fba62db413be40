#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_latch.sh
# Deliberate test bug: a kit latch in the netlist
# ----------------------------------------------------------------------------

set -euo pipefail
netlist=${1:-build/flow/results/sky130hd/dsu/base/1_2_yosys.v}
python3 - "$netlist" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
top = text.rindex("module dsu(")
end = text.index("endmodule", top)
latch = "  sky130_fd_sc_hd__dlxtp_1 fault_latch (.D(clk_px), .GATE(clk_rec), .Q());\n"
open(path, "w").write(text[:end] + latch + text[end:])
PYTHON
grep -q "fault_latch" "$netlist"
