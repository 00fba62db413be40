#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Flush loop change of the labeler, equivalence proof
# ----------------------------------------------------------------------------

# The old module comes from the commit before the change and the new one
# from rtl/, or from the file given. Everything is written to the work folder.
#
#   tests/formal/labeler_flush/run.sh [--work DIR] [--new FILE]
#
# Limit of the method: equiv_simple and equiv_induct show only that the two
# copies do not diverge once every matched pair has been equal for two
# cycles. The start state is not checked. flush_pending has no reset, so the
# copies can power up unequal there, and the result holds only because
# flush_pending is read in flush steps alone, after the setup cycle of the
# sheet end has loaded it in both.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/formal/labeler_flush
new=$root/rtl/dsu_labeler.v
change=9df99f0

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --new)  new=$2; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--new FILE]" >&2; exit 2 ;;
  esac
done

mkdir -p "$work"
rm -f "$work"/old.v "$work"/new.v "$work"/equiv.log

# Old module under its own name
git -C "$root" show "$change^:rtl/dsu_labeler.v" \
  | sed 's/^module dsu_labeler (/module dsu_labeler_old (/' > "$work/old.v"
grep -q '^module dsu_labeler_old (' "$work/old.v"
cp "$new" "$work/new.v"
cp "$here/equiv.ys" "$work/equiv.ys"
printf 'flush_pending\nflush_rest\n' > "$work/blacklist.txt"

# Proof
status=0
(cd "$work" && yosys -q -l equiv.log -s equiv.ys > /dev/null 2>&1) || status=$?
grep -E "Of those cells|Equivalence successfully proven|ERROR" "$work/equiv.log" | tail -3
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven!" "$work/equiv.log"; then
  echo "labeler flush equivalence: PASS"
else
  echo "labeler flush equivalence: FAIL (log $work/equiv.log)"
  exit 1
fi
