#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Delta E stage 16 rewrite, equivalence proofs
# ----------------------------------------------------------------------------

# The old module is taken from git (HEAD unless --old-revision is given)
# and the new one from rtl/ or the file given. One proof runs at each
# fraction width. Every register keeps its name in both, so the proof needs
# no start state.
#
#   tests/formal/stage16/run.sh [--work DIR] [--new FILE] [--old-revision REV]
#                               [--widths "8 10 12"]

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/formal/stage16
new_file=$root/rtl/dsu_de2000.v
revision=HEAD
widths="8 10 12"

while [ $# -gt 0 ]; do
  case $1 in
    --work)         mkdir -p "$2"; work=$(cd "$2" && pwd); shift 2 ;;
    --new)          new_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --old-revision) revision=$2; shift 2 ;;
    --widths)       widths=$2; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--new FILE] [--old-revision REV] [--widths LIST]" >&2; exit 2 ;;
  esac
done

mkdir -p "$work"
git -C "$root" show "$revision:rtl/dsu_de2000.v" > "$work/old.v"

failed=0
for width in $widths; do
  old=$work/old_$width.v
  new=$work/new_$width.v
  sed -e 's/^module dsu_de2000 #(/module dsu_de2000_old #(/' \
      -e "s/^  parameter DE_FRAC_BITS = 10$/  parameter DE_FRAC_BITS = $width/" "$work/old.v" > "$old"
  sed -e "s/^  parameter DE_FRAC_BITS = 10$/  parameter DE_FRAC_BITS = $width/" "$new_file" > "$new"
  grep -q '^module dsu_de2000_old #(' "$old"
  grep -qx "  parameter DE_FRAC_BITS = $width" "$old"
  grep -qx "  parameter DE_FRAC_BITS = $width" "$new"
  log=$work/equiv_$width.log
  status=0
  (cd "$work" && RTL_DIR=$root/rtl OLD_FILE=$old NEW_FILE=$new \
     yosys -q -l "$log" -c "$here/equiv.tcl" > /dev/null 2>&1) || status=$?
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|Equivalence successfully proven|ERROR" "$log" | tail -3
  if [ $status -eq 0 ] && grep -q "Equivalence successfully proven!" "$log"; then
    echo "stage 16 equivalence at DE_FRAC_BITS $width: PASS"
  else
    echo "stage 16 equivalence at DE_FRAC_BITS $width: FAIL (log $log)"
    failed=1
  fi
done

exit $failed
