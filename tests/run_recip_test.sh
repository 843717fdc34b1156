#!/bin/sh
# Build and run the reciprocal unit testbench in Verilator
set -e
cd "$(dirname "$0")/.."

# RTL_DIR builds from a copy of rtl/, for example a mutant
build=${WORK_DIR:-build/recip_test}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Mdir "$build" --top-module recip_tb -o recip_tb \
  "$rtl_dir/tsu_pkg.sv" tb/models/icg_cell.sv "$rtl_dir/tsu_clock_gate.sv" "$rtl_dir/tsu_recip.sv" tests/recip_tb.sv \
  > "$build/verilate.log" 2>&1 \
  || { cat "$build/verilate.log"; exit 1; }
"$build/recip_tb" +verilator+quiet > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# the simulator adds its own lines starting with "- " after the testbench's summary
summary=$(grep -v '^- ' "$build/run.log" | tail -n 1)
case "$summary" in
  *" passed, 0 failed") exit "${status:-0}" ;;
  *) echo "run_recip_test: FAIL"; exit 1 ;;
esac
