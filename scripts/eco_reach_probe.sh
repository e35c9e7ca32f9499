#!/bin/sh
# ============================================================================
# eco_reach_probe.sh : the ECO stage's reach check on two routed databases
# ============================================================================
# Run as: scripts/eco_reach_probe.sh MISSED_ODB MENDED_ODB WORK_DIR [THREADS]
#
# The ECO stage (flow/scripts/eco.tcl) ends with the tree stage's reach
# check on the legal places (tree_beyond_as_placed), over the last-level
# arms found by name and every tap macro branch net. This probe makes the
# same check, with the same arm names, on two databases side by side:
#   missed  a routed database of release run 23's layout (its final or ECO
#           database). The check must find nets beyond their reach, among
#           them the last-level arm clock_core_l3_67_0_clk and a branch net
#           of tap bank 3, the two places of that run's slew misses.
#   mended  a routed database of the mended tree stage. The check must find
#           none.
# Any other outcome, or a missing database, tool or result line, fails the
# probe. The probe reads the databases and writes nothing but its logs.
# Its Tcl repeats the ECO stage's lines that find the arms and run the
# check, since the ECO stage's inputs are those of release 1.3's record
# commit; one procedure in clock_tree.tcl for both waits for the next
# change to the ECO stage.
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 MISSED_ODB MENDED_ODB WORK_DIR [THREADS]" >&2
  exit 2
fi
missed=$1
mended=$2
work=$3
threads=${4:-2}
root=$(cd "$(dirname "$0")/.." && pwd)

for db in "$missed" "$mended"; do
  if [ ! -f "$db" ]; then
    echo "probe: no database $db" >&2
    exit 1
  fi
done
if ! command -v openroad >/dev/null 2>&1; then
  echo "probe: openroad is not on PATH" >&2
  exit 1
fi
if ! grep -q "^proc tree_beyond_as_placed " "$root/flow/scripts/clock_tree.tcl"; then
  echo "probe: clock_tree.tcl has no tree_beyond_as_placed" >&2
  exit 1
fi
if ! grep -q "tree_beyond_as_placed" "$root/flow/scripts/eco.tcl"; then
  echo "probe: eco.tcl makes no reach check" >&2
  exit 1
fi

rm -rf "$work"
mkdir -p "$work" || exit 1
cat > "$work/check.tcl" <<'TCL'
source flow/scripts/common.tcl
load_design $::env(PROBE_DATABASE)
set block [ord::get_db_block]
source flow/scripts/clock_tree.tcl
set ::tree_boxes [tree_obstacles]
set ::tree_macro_boxes [macro_boxes]
# The arms by name, as the ECO stage finds them.
set ::tree_arms {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_[a-z]+)_l([0-9]+)_[0-9]+_0$} [$inst getName] -> prefix level]} {
    lappend ::tree_arms [list $prefix $level $inst]
  }
}
set beyond [tree_beyond_as_placed]
foreach line $beyond {
  puts "beyond its reach as placed: $line"
}
puts "probe result: [llength $beyond] nets beyond their reach, [llength $::tree_arms] arm buffers"
TCL

for case in missed mended; do
  if [ $case = missed ]; then db=$missed; else db=$mended; fi
  (cd "$root" && PROBE_DATABASE=$db SDC_FILE=flow/constraints/func.sdc \
    timeout 1800 openroad -exit -no_init -threads "$threads" "$work/check.tcl" \
    > "$work/$case.log" 2>&1; echo $? > "$work/$case.status") &
done
wait

status=0
for case in missed mended; do
  log=$work/$case.log
  code=$(cat "$work/$case.status" 2>/dev/null || echo none)
  result=$(grep -E '^probe result: [0-9]+ nets beyond' "$log" | tail -1)
  if [ "$code" != 0 ] || [ -z "$result" ]; then
    echo "probe: FAIL, $case: status $code, no result line"
    tail -3 "$log"
    status=1
    continue
  fi
  count=$(echo "$result" | sed 's/^probe result: \([0-9]*\) .*/\1/')
  echo "probe: $case: $result"
  case $case in
    missed)
      grep -E '^beyond its reach as placed: (clock_core_l3_67_0_clk|clock_early_[a-z0-9_]*bank_3_)' "$log"
      if [ "$count" -gt 0 ] &&
         grep -q '^beyond its reach as placed: clock_core_l3_67_0_clk ' "$log" &&
         grep -q '^beyond its reach as placed: clock_early_[a-z0-9_]*_bank_3_' "$log"; then
        echo "probe: PASS, missed: the check stops on arm 67 and on tap bank 3's branch"
      else
        echo "probe: FAIL, missed: the check does not name both arm 67 and tap bank 3's branch"
        status=1
      fi
      ;;
    mended)
      if [ "$count" -eq 0 ]; then
        echo "probe: PASS, mended: every arm and branch within its reach"
      else
        grep '^beyond its reach as placed' "$log" | head -5
        echo "probe: FAIL, mended: $count nets beyond their reach"
        status=1
      fi
      ;;
  esac
done
exit $status
