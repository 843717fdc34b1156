#!/bin/sh
# Proof (abc scorr and pdr, witnesses by z3) that the plane context's early gate with its
# enable inverted changes no lane operand, reciprocal input or output of the two-lane plane
# path. Prints PASS only when the prover finishes with a pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/early_gate}
rm -rf "$work"
mkdir -p "$work/src"

for name in tsu_pkg tsu_clock_gate tsu_sequencer tsu_plane_context tsu_plane_lane tsu_eye_context \
    tsu_write_stage tsu_plane_path; do
  cp "$rtl_dir/$name.sv" "$work/src/" || { echo "early_gate proof: FAIL, $name.sv missing"; exit 1; }
done
cp "$root/tests/formal/boxes.sv" "$root/tests/formal/arith_boxes.sv" "$root/tests/formal/early_gate.sv" "$work/src/"
cp "$root/tests/formal/early_gate.ys" "$work/"
cp "$root/tests/formal/early_gate.sby" "$work/"

# The mutant inverts the enable at the early gate. SUBSTITUTION gives another change, for
# example one that is not equivalent, to see the proof fail.
substitution=${SUBSTITUTION:-"s/^    \.enable(early_load),\$/    .enable(~early_load),/"}
sed "$substitution" "$work/src/tsu_plane_context.sv" > "$work/src/tsu_plane_context_mutant.sv"
changed=$(diff "$work/src/tsu_plane_context.sv" "$work/src/tsu_plane_context_mutant.sv" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "early_gate proof: FAIL, the substitution changed $changed lines instead of one"
  exit 1
fi

# The original side is plane_env, which also models the acceptance and the region sets (see
# early_gate.sv), and the mutant side is plane_bare. Both hold scan_en low, the functional mode
# in which mutants are drawn. Each side is flattened, its clock gates become enables, and the
# FMAs and the reciprocal are cut out at their pins: their operands are compared in every cycle
# and their results become inputs shared by both sides, because equal operands give equal
# results. Every other plane path register is cut as well (value shared, next value compared),
# but for those the early registers' loads and reads depend on: the sequencer, the triangle
# copies' bases and sets, the broadcast pairs and the lanes' operand selects. Registers that
# drive the plane path's ports are kept too, since cut_state.py names a register by its first
# name. The region set model rests on a rule read from the input stage and region set RTL, and
# each data word is one free bit repeated; early_gate.sv and README.rst give the reasons.
cd "$work"
keep='^u_plane_path\.(u_sequencer\.|u_lane[01]\.sel_|u_plane_context\.(ctx_base|ctx_set|(g_row\.)?bc_(position|offset)))'
for copy in gold gate; do
  if [ $copy = gold ]; then
    top=plane_env
    context=src/tsu_plane_context.sv
  else
    top=plane_bare
    context=src/tsu_plane_context_mutant.sv
  fi
  if ! yosys -q -l "read_$copy.log" -p "read_slang --top $top --ignore-assertions src/tsu_pkg.sv \
      src/boxes.sv src/arith_boxes.sv src/tsu_clock_gate.sv src/tsu_sequencer.sv $context \
      src/tsu_plane_lane.sv src/tsu_eye_context.sv src/tsu_write_stage.sv src/tsu_plane_path.sv \
      src/early_gate.sv; hierarchy -top $top; proc; memory; flatten; opt_clean; write_json $copy.json" \
      > /dev/null 2>&1; then
    tail -20 "read_$copy.log"
    echo "early_gate proof: FAIL, the $copy side was not read"
    exit 1
  fi
  python3 "$root/tests/formal/ungate.py" "$copy.json" $top "${copy}_cut.json" tsu_fma,tsu_recip || {
    echo "early_gate proof: FAIL, the $copy side was not cut"; exit 1; }
  python3 "$root/tests/formal/cut_state.py" "${copy}_cut.json" $top '^u_plane_path\.' "$keep" \
    "${copy}_state.json" || {
    echo "early_gate proof: FAIL, the plane path state of the $copy side was not cut"; exit 1; }
done

if ! yosys -q -l miter.log -s early_gate.ys > /dev/null 2>&1; then
  tail -20 miter.log
  echo "early_gate proof: FAIL, the miter was not built"
  exit 1
fi
timeout 600 sby -f -d sby early_gate.sby > sby.log 2>&1
status=$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | sed 's/DONE (//')
grep -E 'summary|Status|engine_0' sby.log | tail -n 6
if [ "$status" = PASS ]; then
  echo "early_gate proof: PASS"
  exit 0
fi
echo "early_gate proof: FAIL (${status:-no result}), see $work/sby.log"
exit 1
