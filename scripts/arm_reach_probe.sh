#!/bin/sh
# ============================================================================
# arm_reach_probe.sh : the tree stage stops on an arm beyond its reach
# ============================================================================
# Run as: scripts/arm_reach_probe.sh PLACED_ODB WORK_DIR [THREADS]
#
# The tree stage (flow/scripts/cts.tcl) is run three times on a placed
# database, each in a copy of flow/ under WORK_DIR, side by side:
#   placed  the stage as committed, but the buffer of the last-level arm
#           clock_core_l3_67_0 is moved, once the tree is built, to where
#           release run 23 put it, (1635.1, 1487.4) um, 150 um north of
#           its gates beside tap bank 1's macro. The check on the legal
#           places (tree_beyond_as_placed) must stop the stage and name
#           that arm's net.
#   plan    node places as release run 23 chose them (a node inside a
#           macro pushed to the macro's nearest side) and no arm split or
#           shifted, so that every arm buffer stands at its node. The plan
#           check must stop the stage and name arm 67 of node 66.
#   mended  the stage as committed. It must end without an error and
#           report every arm and branch within its reach as placed.
# On the placement of release run 23 (the same as the placement of this
# flow, whose stages up to placement are unchanged) the first two must
# stop and the third pass. Any other outcome, or a missing database,
# tool or message, fails the probe.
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
for name in node_exit split_beyond_reach arm_start balance_levels tree_beyond_as_placed; do
  if ! grep -q "^proc $name " "$root/flow/scripts/clock_tree.tcl"; then
    echo "probe: clock_tree.tcl has no $name" >&2
    exit 1
  fi
done

rm -rf "$work"
for case in placed plan mended; do
  mkdir -p "$work/$case/build/eq_bank" || exit 1
  cp -r "$root/flow" "$work/$case/" || exit 1
  cp "$placed" "$work/$case/build/eq_bank/6_place.odb" || exit 1
done

cat >> "$work/placed/flow/scripts/clock_tree.tcl" <<'TCL'

# Probe: the arm buffer moved to where release run 23 put it, once the
# tree is built, and legalized there.
rename balance_levels probe_balance_levels
proc balance_levels {prefix} {
  set result [probe_balance_levels $prefix]
  set inst [[ord::get_db_block] findInst clock_core_l3_67_0]
  if {$inst eq "NULL"} {
    error "probe: no instance clock_core_l3_67_0"
  }
  set master [$inst getMaster]
  set dbu [tree_dbu]
  $inst setLocation [expr {round(1635.1 * $dbu) - [$master getWidth] / 2}] \
    [expr {round(1487.4 * $dbu) - [$master getHeight] / 2}]
  detailed_placement -max_displacement 1000
  puts "probe: clock_core_l3_67_0 moved to [inst_xy $inst]"
  return $result
}
TCL

cat >> "$work/plan/flow/scripts/clock_tree.tcl" <<'TCL'

# Probe: nodes pushed to the nearest side of a macro, and every arm buffer
# at its node, as in release run 23's plan of this arm.
proc node_exit {xy items} {
  return [free_point {*}$xy]
}
proc split_beyond_reach {args} {}
proc arm_start {from to items reach budget} {
  return [list $from 0.0]
}
TCL

status=0
for case in placed plan mended; do
  (cd "$work/$case" && BUILD_DIR=build/eq_bank openroad -exit -no_init -threads "$threads" \
    flow/scripts/cts.tcl > cts.log 2>&1; echo $? > status) &
done
wait
for case in placed plan mended; do
  if [ ! -f "$work/$case/status" ]; then
    echo "probe: FAIL, case $case left no status"
    status=1
    continue
  fi
  code=$(cat "$work/$case/status")
  log=$work/$case/cts.log
  case $case in
    placed)
      grep -E 'probe:|beyond its reach as placed' "$log"
      if [ "$code" -ne 0 ] && grep -q 'beyond its reach as placed: clock_core_l3_67_0_clk ' "$log" &&
         grep -q 'clock tree nets beyond their reach as placed' "$log"; then
        echo "probe: PASS, placed: the stage stopped (status $code) on clock_core_l3_67_0_clk as placed"
      else
        echo "probe: FAIL, placed: status $code, no stop on clock_core_l3_67_0_clk as placed"
        tail -3 "$log"
        status=1
      fi
      ;;
    plan)
      grep -E 'beyond its reach: arm 67 ' "$log"
      if [ "$code" -ne 0 ] && grep -q 'beyond its reach: arm 67 of node 66 ' "$log" &&
         grep -q 'last-level arms beyond their reach, first arm' "$log"; then
        echo "probe: PASS, plan: the stage stopped (status $code) with arm 67 of node 66 beyond its reach"
      else
        echo "probe: FAIL, plan: status $code, arm 67 of node 66 not stopped in the plan"
        tail -3 "$log"
        status=1
      fi
      ;;
    mended)
      grep -E 'nodes moved out of a macro|within their reach as placed' "$log"
      if [ "$code" -eq 0 ] && grep -q 'clock tree nets within their reach as placed' "$log" &&
         [ -f "$work/$case/build/eq_bank/7_cts.odb" ]; then
        echo "probe: PASS, mended: the stage ended (status 0) with every arm and branch within reach"
      else
        echo "probe: FAIL, mended: status $code"
        tail -3 "$log"
        status=1
      fi
      ;;
  esac
done
exit $status
