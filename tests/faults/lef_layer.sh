#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lef_layer.sh
# Deliberate test bug: an SRAM pin on an undefined layer
# ----------------------------------------------------------------------------

set -euo pipefail
view=build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
sed -i '0,/LAYER met4 ;/s//LAYER met6 ;/' "$view"
grep -q "LAYER met6 ;" "$view"
