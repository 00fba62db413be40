#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rc_estimate.sh
# Deliberate test bug: signal wires estimated on li1
# ----------------------------------------------------------------------------

set -euo pipefail
layer_rc=${1:-build/kit/rc/layer_rc.tcl}
sed -i 's/^\( *\)set_wire_rc -corner \$corner -signal .*$/\1set_wire_rc -corner $corner -signal -layer li1/' "$layer_rc"
grep -q 'set_wire_rc -corner \$corner -signal -layer li1$' "$layer_rc"
