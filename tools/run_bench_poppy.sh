#!/bin/sh
# Runs one testbench run in Poppy: tools/run_bench_poppy.sh NAME
set -u
cd "$(dirname "$0")/.."
run=${1:-workload}
work=build/tb/poppy
mkdir -p "$work"
grep -v '^#' rtl/files.f | grep -v '^$' > "$work/files.f"
echo tb/models/icg_cell.sv >> "$work/files.f"
echo tb/models/fakeram7_64x256.sv >> "$work/files.f"
echo tb/tsu_tb.sv >> "$work/files.f"
poppy sim -f "$work/files.f" --top tsu_tb +test="$run" +period_ns=0.943 > "$work/$run.log" 2>&1
grep -E "^(BENCH|FIGURE|ERROR)" "$work/$run.log" | tail -n 5
tail -n 1 "$work/$run.log"
grep -q "^BENCH PASS" "$work/$run.log" && ! grep -q "BENCH FAIL" "$work/$run.log"
