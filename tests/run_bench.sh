#!/bin/sh
# Builds the testbench with Verilator and runs every run, or the ones named
set -u
cd "$(dirname "$0")/.."

runs="workload regions reads alloc resets apb_phases frames degenerate apb tokens reset_min flags"
if [ $# -gt 0 ]; then
  runs="$*"
fi
period_ns=0.943
work=${WORK_DIR:-build/tb}
mkdir -p "$work"

# sources: the RTL list, the cell and macro models, then the bench
# RTL_DIR builds from a copy of rtl/, for example while the input stage is being edited,
# BENCH_FILE from a copy of the bench, LANES=3 builds the three-lane plane path, and
# BENCH_JOBS sets the build's jobs (4)
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_FILE:-tb/tsu_tb.sv}
lanes=${LANES:+-DTSU_LANES=$LANES}
sources=$(grep -v '^#' rtl/files.f | grep -v '^$' | sed "s|^rtl/|$rtl_dir/|")
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Werror-USERERROR \
  --top-module tsu_tb -Mdir "$work/obj" -o tsu_tb $lanes \
  $sources tb/models/icg_cell.sv tb/models/fakeram7_64x256.sv "$bench" \
  > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

failed=0
for run in $runs; do
  start=$(date +%s.%N)
  "$work/obj/tsu_tb" +test="$run" +period_ns=$period_ns > "$work/$run.log" 2>&1
  finish=$(date +%s.%N)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$work/$run.log" | tail -n 1)
  seconds=$(echo "$finish - $start" | bc)
  printf '%-12s %6.1f s  %s\n' "$run" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/$run.log"; then
    failed=1
  fi
done
exit $failed
