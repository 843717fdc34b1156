#!/bin/sh
# Build and run the input stage unit testbench in Verilator
set -e
cd "$(dirname "$0")/.."

build=${WORK_DIR:-build/unit_input}
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Mdir "$build" --top-module unit_input_tb -o unit_input_tb \
  rtl/tsu_pkg.sv tb/models/icg_cell.sv rtl/tsu_clock_gate.sv rtl/tsu_fp_sub.sv \
  rtl/tsu_edge_multiplier.sv rtl/tsu_edge_to_float.sv rtl/tsu_edge_eye.sv rtl/tsu_edge_unit.sv \
  rtl/tsu_attribute_unit.sv rtl/tsu_allocator.sv rtl/tsu_input_stage.sv \
  tests/unit_input_tb.sv > "$build/verilate.log" 2>&1 \
  || { cat "$build/verilate.log"; exit 1; }
status=0
"$build/unit_input_tb" +verilator+quiet > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# the simulator adds its own lines starting with "- " after the testbench's summary
summary=$(grep -v '^- ' "$build/run.log" | grep -v '^%' | tail -n 1)
case "$summary" in
  *" passed, 0 failed") exit "$status" ;;
  *) echo "run_unit_input: FAIL"; exit 1 ;;
esac
