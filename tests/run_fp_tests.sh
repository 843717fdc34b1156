#!/bin/sh
# Build and run the FP32 unit testbenches in Verilator
set -e
cd "$(dirname "$0")/.."

python3 tests/gen_fp_vectors.py

status=0
for bench in fma:tsu_fma fp_sub:tsu_fp_sub; do
  name=${bench%%:*}
  top=${bench#*:}
  folder=build/fp_tests/$name
  mkdir -p "$folder"
  verilator --binary --timing -Wno-fatal --quiet --top-module "${name}_tb" -Mdir "$folder" \
    rtl/tsu_clock_gate.sv tb/models/icg_cell.sv "rtl/$top.sv" "tests/${name}_tb.sv" > "$folder/build.log" 2>&1 || { echo "$name: build failed, see $folder/build.log"; status=1; continue; }
  echo "$name:"
  "$folder/V${name}_tb" +verilator+quiet || status=1
done
exit $status
