#!/usr/bin/env bash
# ============================================================================
# signoff_checks.sh : the project's own sign-off checks, with a summary
# ============================================================================
set -uo pipefail

build=${BUILD_DIR:-build/eq_bank}
out=${CHECKS_DIR:-$build/checks}
signoff_out=${SIGNOFF_DIR:-build/signoff/eq_bank}
threads=${THREADS:-4}
export THREADS=$threads

mode=checks
if [ "${1:-}" = "--faults" ]; then
  mode=faults
elif [ -n "${1:-}" ]; then
  echo "usage: signoff_checks.sh [--faults]" >&2
  exit 2
fi

# The newest of the stage databases that exist.
latest() {
  for stage in "$@"; do
    if [ -f "$build/$stage.odb" ]; then
      echo "$build/$stage.odb"
      return
    fi
  done
  echo "$build/$1.odb"
}

scan_design=${SCAN_DESIGN:-$(latest 11_eco 10_final 9_route 8_grt 7_cts 6_place)}
clock_database=${CLOCK_DATABASE:-$(latest 11_eco 10_final 9_route 8_grt 7_cts)}
chain_report=${CHAIN_REPORT:-$build/reports/scan_chains.txt}
place_def=${PLACE_DEF:-$build/6_place.def}
grid_def=${GRID_DEF:-${clock_database%.odb}.def}
current_files=${CURRENT_FILES:-$(ls "$signoff_out"/ir/*.current.csv 2>/dev/null)}

mkdir -p "$out"
summary=$out/$mode.txt
logs=$out
{
  echo "scan design     $scan_design"
  echo "clock database  $clock_database"
  echo "current files  " ${current_files:-none}
} > "$summary"
failures=0

# Each check runs with its log in the output folder, and its last verdict
# line goes to the summary. In fault mode a check passes only when it fails
# with its own verdict line, so that a fault which cannot be planted or a
# check which cannot run is not counted as caught.
run_check() {
  local name=$1
  local caught=$2
  shift 2
  local log=$logs/$name.log
  echo "== $name: $*" > "$log"
  "$@" >> "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '(PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="no verdict (exit $status)"
  local result=pass
  if [ $mode = checks ] && [ $status -ne 0 ]; then
    result=FAIL
  elif [ $mode = faults ]; then
    result=caught
    if [ $status -ne 1 ] || ! grep -qE "$caught" "$log"; then
      result=MISSED
    fi
  fi
  case $result in
    FAIL|MISSED) failures=$((failures + 1)) ;;
  esac
  printf '%-12s %-6s %s\n' "$name" "$result" "$verdict" | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The SPEF of one corner from the sign-off run in $signoff_out, which must
# have read the database given; else a CLOCK FAIL line and status 1.
signoff_spef() {
  timeout 600 python3 scripts/extraction_check.py --signoff "$signoff_out" \
    --database "$2" --corner "$1"
}

clock_report() {
  local database=$1
  local status=0
  local verdicts=""
  [ -f "$database" ] || { echo "CLOCK FAIL: no database after the clock tree in $build"; return 1; }
  for corner in slow typical fast; do
    # Only the extraction of the sign-off run that read this very database
    # serves (scripts/extraction_check.py). Missing or stale, the corner
    # fails with its reason, and the placement estimate is not used.
    local spef
    if ! spef=$(signoff_spef "$corner" "$database"); then
      echo "$spef"
      verdicts="$verdicts $corner fail"
      status=1
      continue
    fi
    if CLOCK_DATABASE=$database CLOCK_CORNER=$corner CLOCK_SPEF=$spef \
         CLOCK_PARASITICS=signoff CLOCK_REPORT=$out/clock_$corner.txt \
         timeout 1200 openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl; then
      verdicts="$verdicts $corner pass"
    else
      verdicts="$verdicts $corner fail"
      status=1
    fi
  done
  echo "CLOCK $([ $status -eq 0 ] && echo PASS || echo FAIL) ($database,$verdicts)"
  return $status
}

grid_current() {
  local def=$1
  shift
  [ $# -gt 0 ] || { echo "GRID CURRENT FAIL: no current files under $signoff_out/ir"; return 1; }
  if [ ! -f "$def" ]; then
    def=$out/grid.def
    printf 'read_db %s\nwrite_def %s\n' "$clock_database" "$def" > "$out/grid_def.tcl"
    timeout 1200 openroad -exit -no_init -threads "$threads" "$out/grid_def.tcl" \
      || { echo "GRID CURRENT FAIL: no DEF from $clock_database"; return 1; }
  fi
  timeout 1200 python3 scripts/grid_current.py --def "$def" --current "$@"
}

# No routing in the stream that the database lacks (stream_compare.py).
stream_check() {
  local database=$1 def=$2 gds=$3 shapes=$4
  for file in "$database" "$def" "$gds"; do
    [ -f "$file" ] || { echo "STREAM COMPARE FAIL: no $file"; return 1; }
  done
  DB=$database DEF=$def OUT=$shapes timeout 1200 openroad -python -exit scripts/stream_shapes.py \
    || { echo "STREAM COMPARE FAIL: no shape list from $database"; return 1; }
  timeout 2400 "${PYTHON_EXE:-/opt/eda/bin/python3}" scripts/stream_compare.py "$gds" "$shapes"
}

# Every pin of the LEF abstract as released in 1.1.
pin_compare() {
  timeout 600 python3 scripts/pin_compare.py --lef "$1" --reference tests/cases/pins_release_1_1.txt
}

floorplan() {
  timeout 1200 python3 scripts/check_floorplan.py --def "$place_def" --floorplan "$build/2_floorplan.def" \
    --slices "$build/reports/slice_plan.txt"
}

if [ $mode = checks ]; then
  # shellcheck disable=SC2086
  {
    run_check floorplan    - floorplan
    run_check scan_shift   - scripts/scan_shift_sim.sh "$scan_design" "$chain_report" "$out/scan"
    run_check fourstate    - scripts/fourstate_sim.sh "$out/fourstate"
    run_check clock        - clock_report "$clock_database"
    run_check grid_current - grid_current "$grid_def" $current_files
    run_check stream       - stream_check "$build/11_eco.odb" "$build/11_eco.def" "$build/11_eco.gds" "$out/stream_shapes.txt"
    run_check pins         - pin_compare "$build/views/eq_bank.lef"
  }
  echo "checks on $build, $failures failed" >> "$summary"
  exit $((failures > 0))
fi

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
faults=$out/faults
logs=$faults
rm -rf "$faults"
mkdir -p "$faults/fourstate/tb" "$faults/fourstate/scripts"

# one register cut out of scan chain 3
scan_fault() {
  FAULT_DATABASE=$scan_design FAULT_NETLIST=$faults/scan_break.v \
    timeout 1200 openroad -exit -no_init -threads "$threads" tests/cases/gen_scan_break.tcl || return 2
  scripts/scan_shift_sim.sh "$faults/scan_break.v" "$chain_report" "$faults/scan"
}

# symbol_valid without its reset, in a copy of the sources
fourstate_fault() {
  cp -r design.json rtl "$faults/fourstate/"
  cp -r tb/fourstate "$faults/fourstate/tb/"
  cp scripts/fourstate_sim.sh "$faults/fourstate/scripts/"
  patch -d "$faults/fourstate" -p1 < tests/cases/fourstate_x.patch || return 2
  (cd "$faults/fourstate" && scripts/fourstate_sim.sh work)
}

# The clock faults are judged on the same extraction as the checks, so
# that the clean database passes where the faulty one fails. The planted
# cells and nets have no parasitics there, which only shortens their delay.
# Without the extraction, the placement estimate of a routed database put
# release run 18's clean tree at 0.766 ns of spread, and a fault run could
# not tell the fault from the clean design.
# A fault run without that extraction gives no fault verdict, so it counts
# as missed.
slow_spef() {
  local spef
  spef=$(signoff_spef slow "$clock_database") || { echo "$spef" >&2; return 2; }
  echo "$spef"
}

# one core_clk leaf buffer behind two delay cells
clock_fault() {
  FAULT_DATABASE=$clock_database FAULT_OUTPUT=$faults/leaf_delay.odb \
    timeout 1200 openroad -exit -no_init -threads "$threads" tests/cases/gen_leaf_delay.tcl || return 2
  local spef
  spef=$(slow_spef) || return 2
  CLOCK_DATABASE=$faults/leaf_delay.odb CLOCK_CORNER=slow CLOCK_REPORT=$faults/leaf_delay.txt \
    CLOCK_SPEF=$spef CLOCK_PARASITICS=signoff timeout 1200 openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
}

# one tap macro clocked through four delay cells
clock_macro_fault() {
  FAULT_DATABASE=$clock_database FAULT_OUTPUT=$faults/clock_skew.odb \
    timeout 1200 openroad -exit -no_init -threads "$threads" tests/cases/gen_clock_skew.tcl || return 2
  local spef
  spef=$(slow_spef) || return 2
  CLOCK_DATABASE=$faults/clock_skew.odb CLOCK_CORNER=slow CLOCK_REPORT=$faults/clock_skew.txt \
    CLOCK_SPEF=$spef CLOCK_PARASITICS=signoff timeout 1200 openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
}

# one core_clk net above the leaves moved down to Metal2 and Metal3
clock_layer_fault() {
  FAULT_DATABASE=$clock_database FAULT_OUTPUT=$faults/clock_layer.odb \
    timeout 1200 openroad -exit -no_init -threads "$threads" tests/cases/gen_clock_layer.tcl || return 2
  local spef
  spef=$(slow_spef) || return 2
  CLOCK_DATABASE=$faults/clock_layer.odb CLOCK_CORNER=slow CLOCK_REPORT=$faults/clock_layer.txt \
    CLOCK_SPEF=$spef CLOCK_PARASITICS=signoff timeout 1200 openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
}

# the clock report on a copy of the sign-off run with its extraction left out
clock_no_spef_fault() {
  local copy=$faults/signoff_no_spef
  mkdir -p "$copy/parasitics"
  cp "$signoff_out/report.json" "$copy/" || return 2
  (signoff_out=$copy; clock_report "$clock_database")
}

# the clock report on a copy of the sign-off run that read another database
clock_stale_fault() {
  local copy=$faults/signoff_stale
  mkdir -p "$copy"
  ln -sfn "$(realpath "$signoff_out/parasitics")" "$copy/parasitics" || return 2
  python3 - "$signoff_out/report.json" "$copy/report.json" "$(basename "$clock_database")" <<'PY' || return 2
import json, os, sys
report = json.load(open(sys.argv[1]))
keys = [key for key in report["inputs"] if os.path.basename(key) == sys.argv[3]]
if not keys:
    sys.exit(1)
for key in keys:
    report["inputs"][key] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
PY
  (signoff_out=$copy; clock_report "$clock_database")
}

# a rail segment and a via array over their limits
grid_fault() {
  python3 scripts/grid_current.py --def tests/cases/grid_current_bad/grid.def \
    --current tests/cases/grid_current_bad/VDD.current.csv
}

# the floorplan check's own broken design
floorplan_fault() {
  timeout 1200 python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
    --floorplan tests/cases/floorplan_bad.def --slices tests/cases/floorplan_bad_slices.txt \
    --scripts tests/cases/floorplan_bad_settings.tcl
}

# one Via1 cut of the stream left out of the database's shape list
stream_fault() {
  DB=$build/11_eco.odb DEF=$build/11_eco.def OUT=$faults/stream_shapes.txt \
    timeout 1200 openroad -python -exit scripts/stream_shapes.py || return 2
  local cut
  cut=$(grep -m 1 '^Via1 ' "$faults/stream_shapes.txt")
  [ -n "$cut" ] || return 2
  grep -v -x -F "$cut" "$faults/stream_shapes.txt" > "$faults/stream_shapes_bad.txt"
  timeout 2400 "${PYTHON_EXE:-/opt/eda/bin/python3}" scripts/stream_compare.py "$build/11_eco.gds" \
    "$faults/stream_shapes_bad.txt"
}

# sample_i[0] moved one Metal2 track east in a copy of the LEF abstract
pin_fault() {
  local lef=$build/views/eq_bank.lef
  [ -f "$lef" ] || return 2
  awk '/^  PIN sample_i\[0\]$/ { inside = 1 }
       inside && $1 == "RECT" { $2 = sprintf("%.2f", $2 + 0.48); $4 = sprintf("%.2f", $4 + 0.48); inside = 0; moved = 1 }
       { print }
       END { exit !moved }' "$lef" > "$faults/pin_moved.lef" || return 2
  pin_compare "$faults/pin_moved.lef"
}

run_check floorplan    '^FLOORPLAN CHECK FAIL \(' floorplan_fault
run_check scan_shift   '^SCAN FAIL$'              scan_fault
run_check fourstate    '^FOURSTATE FAIL$'         fourstate_fault
run_check clock        '^EXCEPTION: core_clk (register spread|latest register arrival) ' clock_fault
run_check clock_macro  '^EXCEPTION: tap macro lead ' clock_macro_fault
run_check clock_layer  '^EXCEPTION: core_clk upper net [^ ]+ has [0-9.]+ um of wire below Metal4, ' clock_layer_fault
run_check clock_spef   '^CLOCK FAIL: slow: no sign-off extraction: 0 SPEF files ' clock_no_spef_fault
run_check clock_stale  '^CLOCK FAIL: slow: no sign-off extraction: .*: stale$' clock_stale_fault
run_check grid_current '^GRID CURRENT FAIL$'      grid_fault
run_check stream       '^STREAM COMPARE FAIL: '   stream_fault
run_check pins         '^EXCEPTION: pin sample_i\[0\] has Metal2 ' pin_fault
echo "planted faults on $build, $failures not caught" >> "$summary"
exit $((failures > 0))
