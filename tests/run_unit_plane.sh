#!/bin/sh
# Build and run the plane path testbench in Verilator
set -e
cd "$(dirname "$0")/.."

python3 tests/gen_plane_vectors.py

folder=build/unit_plane
mkdir -p "$folder"
verilator --binary --timing --assert -Wno-fatal -Werror-USERERROR --quiet --top-module unit_plane_tb -Mdir "$folder" \
  rtl/tsu_pkg.sv tb/models/icg_cell.sv rtl/tsu_clock_gate.sv rtl/tsu_fma.sv rtl/tsu_recip.sv \
  rtl/tsu_plane_lane.sv rtl/tsu_sequencer.sv rtl/tsu_plane_context.sv rtl/tsu_eye_context.sv \
  rtl/tsu_write_stage.sv rtl/tsu_plane_path.sv tests/unit_plane_tb.sv \
  > "$folder/build.log" 2>&1 || { echo "plane path: build failed, see $folder/build.log"; exit 1; }
"$folder/Vunit_plane_tb" +verilator+quiet
