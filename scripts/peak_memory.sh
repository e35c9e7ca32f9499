#!/bin/sh
# ============================================================================
# peak_memory.sh : peak resident memory of a command and all its processes
# ============================================================================
# Run as: scripts/peak_memory.sh REPORT COMMAND [ARGS...]
#
# Runs the command in a process group of its own and samples, every five
# seconds, the resident memory summed over every process of that group
# (ps, in KiB), and the machine's available memory (/proc/meminfo). The
# report gets one line per sample and a last line with the peak sum, the
# lowest available memory and the command's exit status. GNU time's
# "maximum resident set size" counts only the largest single process, and
# a sign-off run keeps several tools running at once, hence the sum.
# The script exits with the command's status; a report that cannot be
# written, or a command that cannot start, fails it.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 REPORT COMMAND [ARGS...]" >&2
  exit 2
fi
report=$1
shift
: > "$report" || exit 1

setsid "$@" &
pid=$!
peak=0
lowest=
start=$(date +%s)
while kill -0 "$pid" 2>/dev/null; do
  sum=$(ps -eo pgid=,rss= | awk -v g="$pid" '$1 == g { s += $2 } END { print s + 0 }')
  avail=$(awk '/^MemAvailable:/ { print $2 }' /proc/meminfo)
  now=$(( $(date +%s) - start ))
  echo "$now s: group rss $sum KiB, available $avail KiB" >> "$report"
  [ "$sum" -gt "$peak" ] && peak=$sum
  if [ -z "$lowest" ] || [ "$avail" -lt "$lowest" ]; then
    lowest=$avail
  fi
  sleep 5
done
wait "$pid"
status=$?
if [ "$peak" -eq 0 ]; then
  echo "peak: no sample of the command's processes was taken (status $status)" >> "$report"
  exit 1
fi
awk -v p="$peak" -v l="$lowest" -v s="$status" -v t="$(( $(date +%s) - start ))" 'BEGIN {
  printf "peak: group rss %d KiB (%.1f GiB), lowest available %d KiB (%.1f GiB), status %d, %d s\n",
    p, p / 1048576, l, l / 1048576, s, t }' >> "$report"
tail -1 "$report"
exit $status
