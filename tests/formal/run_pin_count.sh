#!/bin/sh
# Proof (abc pdr, witnesses by z3) that the input stage's mutant 'pin_count == 3'd5' stuck at 0 (in pin_count_next) changes
# no output. Prints PASS only when the prover finishes with a pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/pin_count}
rm -rf "$work"
mkdir -p "$work/src"

for name in tsu_pkg tsu_clock_gate tsu_fp_sub tsu_edge_multiplier tsu_edge_to_float tsu_edge_eye tsu_edge_unit \
    tsu_attribute_unit tsu_allocator tsu_input_stage; do
  cp "$rtl_dir/$name.sv" "$work/src/" || { echo "pin_count proof: FAIL, $name.sv missing"; exit 1; }
done
cp "$root/tb/models/icg_cell.sv" "$work/src/"
cp "$root/tests/formal/pin_count.ys" "$root/tests/formal/pin_side.ys" "$root/tests/formal/pin_count.sby" "$work/"

# the mutant: one condition of pin_count_next replaced by zero
sed "s/if ((pin_count == 3'd0) | (pin_count == 3'd5))/if ((pin_count == 3'd0) | 1'b0)/" \
  "$work/src/tsu_input_stage.sv" > "$work/src/tsu_input_stage_mutant.sv"
changed=$(diff "$work/src/tsu_input_stage.sv" "$work/src/tsu_input_stage_mutant.sv" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "pin_count proof: FAIL, the condition was found $changed times instead of once"
  exit 1
fi

# each unit flattened, and the outputs of the count's readers named by source position
cd "$work"
for copy in gold gate; do
  top=tsu_input_stage.sv
  [ $copy = gate ] && top=tsu_input_stage_mutant.sv
  if ! yosys -q -l "read_$copy.log" -p "read_slang --top tsu_input_stage --ignore-assertions src/tsu_pkg.sv \
      src/tsu_clock_gate.sv src/icg_cell.sv src/tsu_fp_sub.sv src/tsu_edge_multiplier.sv src/tsu_edge_to_float.sv \
      src/tsu_edge_eye.sv src/tsu_edge_unit.sv src/tsu_attribute_unit.sv src/tsu_allocator.sv src/$top;
      hierarchy -top tsu_input_stage; proc; memory; opt_clean; write_json $copy.json" > /dev/null 2>&1; then
    tail -20 "read_$copy.log"
    echo "pin_count proof: FAIL, $top was not read"
    exit 1
  fi
  { echo "cd tsu_input_stage"; python3 "$root/tests/formal/name_readers.py" "$copy.json" || exit 1; echo "cd"; } \
    > "renames_$copy.ys" || { echo "pin_count proof: FAIL, readers of $copy not named"; exit 1; }
done

if ! yosys -q -l miter.log -s pin_count.ys > /dev/null 2>&1; then
  tail -20 miter.log
  echo "pin_count proof: FAIL, the miter was not built"
  exit 1
fi
echo "pin_side ports: $(sed 's|.*/||' gold_ports.txt | tr '\n' ' ')"
timeout 600 sby -f -d sby pin_count.sby > sby.log 2>&1
status=$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | sed 's/DONE (//')
grep -E 'summary|Status|engine_0' sby.log | tail -n 6
if [ "$status" = PASS ]; then
  echo "pin_count proof: PASS"
  exit 0
fi
echo "pin_count proof: FAIL (${status:-no result}), see $work/sby.log"
exit 1
