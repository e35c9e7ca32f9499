#!/bin/sh
# ============================================================================
# tree_stop_probe.sh : the tree stage stops on an arm beyond its reach
# ============================================================================
# Run as: scripts/tree_stop_probe.sh PLACED_ODB WORK_DIR [THREADS]
#
# The tree stage (flow/scripts/cts.tcl) is run on a placed database with
# the split of last-level arms switched off: a copy of flow/ is made in
# WORK_DIR, and its clock_tree.tcl gets an empty split_beyond_reach, so
# that the arms are planned as the tree stage of release 1.2's first build
# planned them. On the placement of trials f1 and f6 that plan has arms
# beyond their reach, and the stage must stop with an error that names the
# first of them. The probe passes only if openroad ends with an error and
# its log holds that message; a stage that runs on, or that stops for any
# other reason, fails the probe.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 PLACED_ODB WORK_DIR [THREADS]" >&2
  exit 2
fi
placed=$1
work=$2
threads=${3:-4}
root=$(cd "$(dirname "$0")/.." && pwd)

if [ ! -f "$placed" ]; then
  echo "probe: no placed database $placed" >&2
  exit 1
fi
if ! command -v openroad >/dev/null 2>&1; then
  echo "probe: openroad is not on PATH" >&2
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/build/eq_bank" || exit 1
cp -r "$root/flow" "$work/" || exit 1
cp "$placed" "$work/build/eq_bank/6_place.odb" || exit 1
if ! grep -q '^proc split_beyond_reach ' "$work/flow/scripts/clock_tree.tcl"; then
  echo "probe: clock_tree.tcl has no split_beyond_reach to switch off" >&2
  exit 1
fi
cat >> "$work/flow/scripts/clock_tree.tcl" <<'EOF'

# Probe: the split of last-level arms switched off.
proc split_beyond_reach {args} {}
EOF

cd "$work" || exit 1
BUILD_DIR=build/eq_bank openroad -exit -no_init -threads "$threads" flow/scripts/cts.tcl > cts.log 2>&1
status=$?
grep -E 'beyond (its|their) reach|split' cts.log
if [ $status -eq 0 ]; then
  echo "probe: FAIL, the tree stage ran on with the split switched off (status 0)"
  exit 1
fi
if ! grep -q 'last-level arms beyond their reach, first arm' cts.log; then
  echo "probe: FAIL, the tree stage stopped (status $status), but not on an arm beyond its reach"
  tail -5 cts.log
  exit 1
fi
echo "probe: PASS, the tree stage stopped (status $status) on the arms beyond their reach"
exit 0
