#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# liberty_corner.sh
# Deliberate test bug: an SRAM view characterized off its corner
# ----------------------------------------------------------------------------

set -euo pipefail
view=build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
sed -i 's/^\(\s*nom_temperature\s*:\s*\)25\s*;/\1100;/' "$view"
grep -q "nom_temperature : 100;" "$view"
