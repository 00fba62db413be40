#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# control_reset.sh
# Deliberate test bug: the score valid register loses its reset
# ----------------------------------------------------------------------------

set -euo pipefail
source=${1:-rtl/dsu_score_out.v}
sed -i "/score_out_valid <= 1'b0;/d" "$source"
! grep -q "score_out_valid <= 1'b0;" "$source"
