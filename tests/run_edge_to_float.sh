#!/bin/sh
# Every input of the 12.4 to FP32 conversion in the simulator, through make bench
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${WORK_DIR:-build/edge_to_float}
rtl_dir=${RTL_DIR:-rtl}
rm -rf "$work"
mkdir -p "$work"

# SUBSTITUTION is a sed command that must change exactly one line of the conversion, to see the
# bench fail on a bad change.
source=$rtl_dir/tsu_edge_to_float.sv
if [ -n "${SUBSTITUTION:-}" ]; then
  sed "$SUBSTITUTION" "$source" > "$work/tsu_edge_to_float.sv"
  changed=$(diff "$source" "$work/tsu_edge_to_float.sv" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "edge_to_float: FAIL, the substitution changed $changed lines instead of one"
    exit 1
  fi
  source=$work/tsu_edge_to_float.sv
fi

${MAKE:-make} --no-print-directory -s bench BENCH_TOP=edge_to_float_tb SIM_DIR="$work" \
  BENCH_FILES="$source tests/edge_to_float_tb.sv" > "$work/bench.txt" 2>&1
status=$?
log=$work/edge_to_float_tb.1.log
grep '^value ' "$log" 2> /dev/null | head -n 5
summary=$(grep -oE '[0-9]+ passed, [0-9]+ failed' "$log" 2> /dev/null | tail -n 1)
if [ $status -eq 0 ] && [ "$summary" = "131072 passed, 0 failed" ]; then
  echo "edge_to_float: PASS, $summary"
  exit 0
fi
[ -n "$summary" ] || tail -n 5 "$work/bench.txt"
echo "edge_to_float: FAIL, ${summary:-no summary}, see $log"
exit 1
