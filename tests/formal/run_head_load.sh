#!/bin/sh
# Proof (abc pdr, witnesses by z3) that read port 0's mutant 'accept' stuck at 1 in head_load changes no
# output of the banks and the allocator. Prints PASS only when the prover finishes with a pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/head_load}
rm -rf "$work"
mkdir -p "$work/src"

for name in tsu_pkg tsu_clock_gate tsu_read_port tsu_sram tsu_banks tsu_allocator; do
  cp "$rtl_dir/$name.sv" "$work/src/" || { echo "head_load proof: FAIL, $name.sv missing"; exit 1; }
done
cp "$root/tests/formal/boxes.sv" "$root/tests/formal/banks_release.sv" "$work/src/"
cp "$root/tests/formal/head_load.ys" "$work/"
cp "$root/tests/formal/pin_count.sby" "$work/head_load.sby"

# The mutant loads the head whenever it is free. SUBSTITUTION gives another change, for example
# one that is not equivalent, to see the proof fail.
substitution=${SUBSTITUTION:-"s/assign head_load = head_free & (skid_valid | accept);/assign head_load = head_free \& (skid_valid | 1'b1);/"}
sed "$substitution" "$work/src/tsu_read_port.sv" > "$work/src/tsu_read_port_mutant.sv"
changed=$(diff "$work/src/tsu_read_port.sv" "$work/src/tsu_read_port_mutant.sv" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "head_load proof: FAIL, the substitution changed $changed lines instead of one"
  exit 1
fi

# Both read ports instantiate the module, and the mutant is in port 0 only, so port 0 takes
# the changed module under a name of its own.
sed -i 's/^module tsu_read_port (/module tsu_read_port_mutant (/' "$work/src/tsu_read_port_mutant.sv"
sed 's/^  tsu_read_port u_port0 (/  tsu_read_port_mutant u_port0 (/' "$work/src/tsu_banks.sv" > "$work/src/tsu_banks_mutant.sv"
if [ "$(diff "$work/src/tsu_banks.sv" "$work/src/tsu_banks_mutant.sv" | grep -c '^>')" != 1 ]; then
  echo "head_load proof: FAIL, port 0 was not found once in the banks"
  exit 1
fi

# Each side is flattened, its clock gates become enables and its macros are cut out. The
# allocator's registers other than the release registers are cut as well, so that the proof
# needs no invariant over the tag counts and entry bits.
cd "$work"
for copy in gold gate; do
  if [ $copy = gold ]; then
    sources="src/tsu_read_port.sv src/tsu_banks.sv"
  else
    sources="src/tsu_read_port.sv src/tsu_read_port_mutant.sv src/tsu_banks_mutant.sv"
  fi
  if ! yosys -q -l "read_$copy.log" -p "read_slang --top banks_release --ignore-assertions src/tsu_pkg.sv \
      src/boxes.sv src/tsu_clock_gate.sv src/tsu_sram.sv src/tsu_allocator.sv $sources src/banks_release.sv;
      hierarchy -top banks_release; proc; memory; flatten; opt_clean; write_json $copy.json" > /dev/null 2>&1; then
    tail -20 "read_$copy.log"
    echo "head_load proof: FAIL, the $copy side was not read"
    exit 1
  fi
  python3 "$root/tests/formal/ungate.py" "$copy.json" banks_release "${copy}_cut.json" || {
    echo "head_load proof: FAIL, the $copy side was not cut"; exit 1; }
  python3 "$root/tests/formal/cut_state.py" "${copy}_cut.json" banks_release '^u_allocator\.' \
    '^u_allocator\.release_' "${copy}_state.json" || {
    echo "head_load proof: FAIL, the allocator state of the $copy side was not cut"; exit 1; }
done

if ! yosys -q -l miter.log -s head_load.ys > /dev/null 2>&1; then
  tail -20 miter.log
  echo "head_load proof: FAIL, the miter was not built"
  exit 1
fi
timeout 600 sby -f -d sby head_load.sby > sby.log 2>&1
status=$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | sed 's/DONE (//')
grep -E 'summary|Status|engine_0' sby.log | tail -n 6
if [ "$status" = PASS ]; then
  echo "head_load proof: PASS"
  exit 0
fi
echo "head_load proof: FAIL (${status:-no result}), see $work/sby.log"
exit 1
