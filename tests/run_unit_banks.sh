#!/bin/sh
# Build and run the banks and APB register unit testbenches in Verilator
cd "$(dirname "$0")/.."

status=0
for bench in banks apb; do
  folder=${WORK_DIR:-build/unit_banks}/$bench
  mkdir -p "$folder"
  case $bench in
    banks) sources="rtl/tsu_read_port.sv rtl/tsu_banks.sv rtl/tsu_sram.sv rtl/tsu_core_reset.sv rtl/tsu_reset_sync.sv tb/models/fakeram7_64x256.sv" ;;
    apb) sources="rtl/tsu_apb_regs.sv rtl/tsu_region_sets.sv rtl/tsu_reset_sync.sv" ;;
  esac
  if ! verilator --binary --timing -Wno-fatal -Mdir "$folder" --top-module "unit_${bench}_tb" -o "unit_${bench}_tb" \
      rtl/tsu_pkg.sv rtl/tsu_clock_gate.sv rtl/tsu_sync.sv tb/models/icg_cell.sv $sources "tests/unit_${bench}_tb.sv" \
      > "$folder/verilate.log" 2>&1; then
    cat "$folder/verilate.log"
    echo "unit_$bench: build failed"
    status=1
    continue
  fi
  echo "unit_$bench:"
  "$folder/unit_${bench}_tb" +verilator+quiet > "$folder/run.log" 2>&1
  code=$?
  cat "$folder/run.log"

  # the simulator adds its own lines starting with "- " after the summary
  summary=$(grep -v '^- ' "$folder/run.log" | tail -n 1)
  case "$summary" in
    *" passed, 0 failed") [ "$code" -eq 0 ] || status=1 ;;
    *) echo "unit_$bench: FAIL"; status=1 ;;
  esac
done
exit $status
