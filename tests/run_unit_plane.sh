#!/bin/sh
# Build and run the plane path testbench in Verilator
# LANES=3 builds the three-lane schedule, PLANE_DIR moves the build folder
set -e
cd "$(dirname "$0")/.."

python3 tests/gen_plane_vectors.py

folder=${PLANE_DIR:-build/unit_plane}
lanes=${LANES:+-DTSU_LANES=$LANES}
mkdir -p "$folder"
verilator --binary --timing --assert -Wno-fatal -Werror-USERERROR --quiet --top-module unit_plane_tb -Mdir "$folder" \
  $lanes rtl/tsu_pkg.sv tb/models/icg_cell.sv rtl/tsu_clock_gate.sv rtl/tsu_fma.sv rtl/tsu_recip.sv \
  rtl/tsu_plane_lane.sv rtl/tsu_sequencer.sv rtl/tsu_plane_context.sv rtl/tsu_eye_context.sv \
  rtl/tsu_write_stage.sv rtl/tsu_plane_path.sv tests/unit_plane_tb.sv \
  > "$folder/build.log" 2>&1 || { echo "plane path: build failed, see $folder/build.log"; exit 1; }
"$folder/Vunit_plane_tb" +verilator+quiet
