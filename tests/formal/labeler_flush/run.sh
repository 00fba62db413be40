#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Flush loop changes of the labeler, equivalence proofs
# ----------------------------------------------------------------------------

# Two changes are proven against the module before each: the flush set
# registered as flush_pending (commit 9df99f0, equiv.ys) and the search
# split ahead of the setup select (after commit 7254728, split.ys). The old
# modules come from git, or from the files given, and the new one from
# rtl/ or the file given. Everything is written to the work folder.
#
#   tests/formal/labeler_flush/run.sh [--work DIR] [--new FILE] [--only pending|split]
#                                     [--old-pending FILE] [--old-split FILE]
#
# Limit of the first method: equiv_simple and equiv_induct show only that
# the two copies do not diverge once every matched pair has been equal for
# two cycles. The start state is not checked. flush_pending has no reset, so
# the copies can power up unequal there, and the result holds only because
# flush_pending is read in flush steps alone, after the setup cycle of the
# sheet end has loaded it in both. The second proof has no such limit,
# because every register is matched and the copies agree from any common
# start state.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/formal/labeler_flush
new=$root/rtl/dsu_labeler.v
old_pending=
old_split=
only=

while [ $# -gt 0 ]; do
  case $1 in
    --work)        work=$2; shift 2 ;;
    --new)         new=$2; shift 2 ;;
    --old-pending) old_pending=$2; shift 2 ;;
    --old-split)   old_split=$2; shift 2 ;;
    --only)        only=$2; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--new FILE] [--only pending|split] [--old-pending FILE] [--old-split FILE]" >&2; exit 2 ;;
  esac
done

# Old module under its own name, from a file or from a commit
old_module() {
  local file=$1 revision=$2 target=$3
  if [ -n "$file" ]; then
    cat "$file"
  else
    git -C "$root" show "$revision:rtl/dsu_labeler.v"
  fi | sed 's/^module dsu_labeler (/module dsu_labeler_old (/' > "$target"
  grep -q '^module dsu_labeler_old (' "$target"
}

# One proof in its own folder
prove() {
  local name=$1 script=$2 blacklist=$3
  local folder=$work/$name
  local status=0
  cp "$new" "$folder/new.v"
  cp "$here/$script" "$folder/$script"
  printf "$blacklist" > "$folder/blacklist.txt"
  (cd "$folder" && yosys -q -l equiv.log -s "$script" > /dev/null 2>&1) || status=$?
  grep -E "Of those cells|Equivalence successfully proven|ERROR" "$folder/equiv.log" | tail -3
  if [ $status -eq 0 ] && grep -q "Equivalence successfully proven!" "$folder/equiv.log"; then
    echo "labeler flush $name equivalence: PASS"
  else
    echo "labeler flush $name equivalence: FAIL (log $folder/equiv.log)"
    failed=1
  fi
}

failed=0
mkdir -p "$work/pending" "$work/split"
rm -f "$work"/pending/* "$work"/split/*

# Flush set registered
if [ -z "$only" ] || [ "$only" = pending ]; then
  old_module "$old_pending" 9df99f0^ "$work/pending/old.v"
  prove pending equiv.ys 'flush_pending\nflush_rest\n'
fi

# Search split ahead of the select
if [ -z "$only" ] || [ "$only" = split ]; then
  old_module "$old_split" 7254728 "$work/split/old.v"
  prove split split.ys ''
fi

exit $failed
