#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh : testbench runs of the RTL at three lanes
# ============================================================================
set -euo pipefail

usage="usage: bench_lanes.sh [TEST ...]"
work=${BENCH_LANES_DIR:-build/bench_lanes}
threads=${THREADS:-4}
lanes=3
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(held_samples disable_race latency own_pass init_flight)
fi

fail() {
  echo "BENCH LANES FAIL: $*"
  exit 1
}

[ -f design.json ] || fail "run from the project root ($usage)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for model in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -f "$sram/$model.v" ] || fail "no model $sram/$model.v"
done

rm -rf "$work"
mkdir -p "$work"

read -r rtl bench top period < <(python3 -c "
import json
design = json.load(open('design.json'))
print(','.join(design['files']), ','.join(design['bench']['files']), design['bench']['top'],
      design['clocks'][0]['period_ns'])
") || fail "design.json lacks the file lists, the bench top or the first clock"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The flags are those of sign-off's bench. BENCH_LANES lets the bench pass
# its LANES parameter to the instance, which sign-off's own runs never do.
timeout 1800 verilator --binary --timing -j "$threads" --top-module "$top" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_LANES -G"LANES=$lanes" \
  --x-initial unique --x-assign unique -CFLAGS -O1 --Mdir "$work/obj" -o bench \
  tb/scan/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  ${rtl//,/ } ${bench//,/ } \
  > "$work/build.log" 2>&1 || fail "the bench did not build ($work/build.log)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
for test in "${tests[@]}"; do
  log=$work/run.$test.log
  start=$SECONDS
  if timeout 600 "$work/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1; then
    code=0
  else
    code=$?
  fi
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
  else
    result=fail
    status=1
    [ -n "$verdict" ] || verdict="no verdict, exit code $code"
  fi
  printf '%-14s LANES=%d  %-4s  %4d s  %s\n' "$test" "$lanes" "$result" $((SECONDS - start)) "$verdict"
  grep -E '^BENCH FAIL' "$log" | head -n 6 || true
done

[ "$status" -eq 0 ] && echo "BENCH LANES PASS" || echo "BENCH LANES FAIL: see $work/run.*.log"
exit "$status"
