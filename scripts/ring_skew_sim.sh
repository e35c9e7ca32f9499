#!/usr/bin/env bash
# ============================================================================
# ring_skew_sim.sh : ring node resets with skewed clears in Icarus
# ============================================================================
set -euo pipefail

usage="usage: ring_skew_sim.sh [--rtl DIR]"
rtl=${RING_SKEW_RTL:-rtl}
out=${RING_SKEW_OUT:-build/ring_skew}
jobs=${RING_SKEW_JOBS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "RING SKEW FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout md5sum; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -f tb/ring_reset/ring_skew_tb.sv ] || fail "run from the top of the repository"
for unit in ring_node async_fifo reset_sync sync_bit clock_gate; do
  [ -f "$rtl/$unit.v" ] || fail "no $rtl/$unit.v"
done

rm -rf "$out"
mkdir -p "$out/logs"
started=$(date +%s)

echo "RTL $rtl"
(cd "$rtl" && md5sum ring_node.v async_fifo.v reset_sync.v sync_bit.v clock_gate.v) | tee "$out/rtl.md5"

# ----------------------------------------------------------------------------
# Patched copy and build
# ----------------------------------------------------------------------------
python3 tb/ring_reset/skew_patch.py --rtl "$rtl" --cell tb/scan/sg13g2_slgcp_1.v --out "$out/units" \
  > "$out/patch.log" 2>&1 || fail "the patch did not apply ($out/patch.log)"
grep '^LEAF ' "$out/patch.log" || fail "no leaves in $out/patch.log"

# shellcheck disable=SC2046
timeout 300 iverilog -g2012 -I "$out/units" -o "$out/ring_skew.vvp" \
  tb/ring_reset/ring_skew_tb.sv $(cat "$out/units/files.txt") \
  > "$out/build.log" 2>&1 || fail "the bench did not build ($out/build.log)"
if [ -s "$out/build.log" ]; then
  fail "build messages in $out/build.log"
fi

# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
# A ring reset is swept over one core_clk period before the reference edge
# and a core reset over one or two ring_clk periods, each with either group
# late and both sampling orders.
run_one() {
  local name=$1 direction=$2 order=$3 skew=$4 step=$5
  local log="$out/logs/${name}_${direction}_${order}_${skew}.log"
  local status=0
  timeout 600 vvp -n "$out/ring_skew.vvp" +case="$name" +direction="$direction" +order="$order" \
    +skew="$skew" +window=0.2 +step="$step" > "$log" 2>&1 || status=$?
  echo "$status" > "$log.rc"
}

running=0
runs=0
for name in ring_drained ring_response ring_requests core_response core_requests; do
  step=0.02
  case $name in core_*) step=0.025 ;; esac
  for skew in 0.3 0.05; do
    for direction in a b; do
      for order in forward reverse; do
        if [ "$running" -ge "$jobs" ]; then
          wait -n || true
          running=$((running - 1))
        fi
        run_one "$name" "$direction" "$order" "$skew" "$step" &
        running=$((running + 1))
        runs=$((runs + 1))
      done
    done
  done
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
field() {
  echo "$summary" | tr ' ' '\n' | sed -n "s/^$1=//p"
}

status=0
logs=$(find "$out/logs" -name '*.log' | wc -l)
if [ "$logs" != "$runs" ]; then
  echo "$logs logs for $runs runs"
  status=1
fi
printf '%-14s %-9s %-8s %-5s %7s %7s  %-7s %s\n' case direction order skew trials failed verdict "failing offsets (ns)"
for log in "$out"/logs/*.log; do
  label=$(basename "$log" .log)
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  if [ "$rc" != 0 ]; then
    echo "$label: simulation ended with status $rc ($log)"
    status=1
    continue
  fi
  if grep -q -v -E '^SKEW (PROBE|FAIL|SUMMARY|VERDICT) ' "$log"; then
    echo "$label: unparsed output in $log"
    status=1
    continue
  fi
  if [ "$(grep -c '^SKEW VERDICT ' "$log")" != 1 ] || [ "$(grep -c '^SKEW SUMMARY ' "$log")" != 1 ]; then
    echo "$label: no single verdict and summary in $log"
    grep -m 3 '^SKEW FAIL' "$log" || true
    status=1
    continue
  fi
  summary=$(grep '^SKEW SUMMARY ' "$log")
  verdict=$(sed -n 's/^SKEW VERDICT \([A-Z]*\) .*/\1/p' "$log")
  range=-
  if [ "$(field failed)" != 0 ]; then
    range="$(field fail_from) to $(field fail_to)"
  fi
  printf '%-14s %-9s %-8s %-5s %7s %7s  %-7s %s\n' "$(field case)" "$(field direction)" "$(field order)" \
    "$(field skew)" "$(field trials)" "$(field failed)" "$verdict" "$range"
  [ "$verdict" = PASS ] || status=1
done

echo
for log in "$out"/logs/*.log; do
  grep -m 2 '^SKEW FAIL' "$log" || true
done

echo "run time $(( $(date +%s) - started )) s, logs in $out/logs"
if [ "$status" = 0 ]; then
  echo "RING SKEW PASS"
else
  echo "RING SKEW FAIL"
fi
exit "$status"
