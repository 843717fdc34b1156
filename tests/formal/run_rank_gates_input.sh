#!/bin/sh
# Proof (abc scorr and pdr, witnesses by z3) that the clock gates of the input stage's
# multiplier, operand and subtractor ranks change no output of the input stage after reset,
# from any power-up state.
# Prints PASS only when the prover finishes with a pass on both parts.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/rank_gates_input}
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
work=$(cd "$work" && pwd)

# The reference is the RTL before the gates, as make_reference.sh wrote it into
# tests/formal/reference. REFERENCE_DIR names another such folder.
if [ -n "${BASE:-}" ]; then
  echo "rank_gates_input proof: FAIL, BASE (a commit) is gone: write a folder with" \
    "tests/formal/make_reference.sh COMMIT DIR and give it as REFERENCE_DIR"
  exit 1
fi
reference_dir=${REFERENCE_DIR:-$root/tests/formal/reference}
names="tsu_pkg tsu_clock_gate tsu_fp_sub tsu_edge_multiplier tsu_edge_to_float tsu_edge_eye tsu_edge_unit
  tsu_attribute_unit tsu_allocator tsu_input_stage"
for name in $names; do
  cp "$reference_dir/$name.sv" "$work/gold/" 2> /dev/null \
    || { echo "rank_gates_input proof: FAIL, $name.sv not found in $reference_dir"; exit 1; }
  cp "$rtl_dir/$name.sv" "$work/gate/" || { echo "rank_gates_input proof: FAIL, $name.sv missing"; exit 1; }
done
cp "$root/tests/formal/boxes.sv" "$work/"

# SUBSTITUTION (a sed command that must change exactly one line of the gated RTL) gives a
# change that is not equivalent, to see the proof fail.
if [ -n "${SUBSTITUTION:-}" ]; then
  changed=0
  for name in $names; do
    sed "$SUBSTITUTION" "$work/gate/$name.sv" > "$work/gate/$name.sv.new"
    count=$(diff "$work/gate/$name.sv" "$work/gate/$name.sv.new" | grep -c '^>')
    changed=$((changed + count))
    mv "$work/gate/$name.sv.new" "$work/gate/$name.sv"
  done
  if [ "$changed" != 1 ]; then
    echo "rank_gates_input proof: FAIL, the substitution changed $changed lines instead of one"
    exit 1
  fi
fi

# Two parts, each the whole input stage with one of the two units cut out at its pins: its
# outputs become inputs shared by both sides and its inputs compared outputs. Each side is
# flattened and its clock gates become enables. The allocator's registers are cut as well
# (value shared, next value compared), because they are the same on both sides and no gated
# rank reaches them.
#
# The edge part compares the products in place of their readers. read_products.py makes each
# multiplier's pair its own operands, on both sides, and adds an output with every pair in
# the cycles in which c2, c0, c1 or a corner group loads from it. A product is a function of
# the operands that it was loaded with, so equal operands there mean equal products for
# every reader. Every edge unit register but the schedule and the operand and product ranks
# with their picks and loads is cut, and so are the edge unit's registers on the input
# stage's ports. No cut register's next value is compared in this part, because each of them
# reads the products only in those cycles, or not at all, and is otherwise a function of
# shared values.
edge_cut='^(u_(allocator|edge)\.|tri_(edges|det_negative|mask|kept)|det_second|count[01]$)'
edge_keep='^(beat|port_data)$|^u_edge\.(stage|edge2_delay|g_eye\[[01]\]\.u_eye\.(stage|operand_load|product_load|multiplicand_pick|multiplier_pick|coefficient_pick|group_pick|multiplicand|multiplier|g_multiplier))'

# Both sides power up alike from any state, then rst is held for RESET_CYCLES cycles, and the
# outputs are compared from the first cycle after it. The core reset holds rst for far longer.
reset_cycles=${RESET_CYCLES:-2}

# PARTS runs one part alone, for example to see a substitution fail.
parts=${PARTS:-edge attribute}
status=0
for part in $parts; do
  if [ $part = edge ]; then
    box=tsu_attribute_unit
    units="tsu_edge_multiplier tsu_edge_to_float tsu_edge_eye tsu_edge_unit"
    cut=$edge_cut
    keep=$edge_keep
  else
    box=tsu_edge_unit
    units="tsu_fp_sub tsu_attribute_unit"
    cut='^u_allocator\.'
    keep='^$'
  fi
  mkdir -p "$work/$part"
  cd "$work/$part"
  cp "$root/tests/formal/rank_gates_input.ys" "$root/tests/formal/start_window.sv" .
  sed -i "s/RESET_CYCLES = 2\b/RESET_CYCLES = $reset_cycles/" start_window.sv
  grep -q "RESET_CYCLES = $reset_cycles\b" start_window.sv \
    || { echo "rank_gates_input proof: FAIL, RESET_CYCLES was not set"; exit 1; }
  if [ $part = edge ]; then
    sed -i 's|^# inputs shared, every output compared in every cycle$|select -assert-count 1 gold/o:products_read\
delete -port gold/o:next_* gate/o:next_*\
\
&|' rank_gates_input.ys
    grep -q products_read rank_gates_input.ys || { echo "rank_gates_input proof: FAIL, the miter script was not edited"; exit 1; }
  fi
  cp "$root/tests/formal/pin_count.sby" rank_gates_input.sby
  sed -i 's/^abc pdr$/abc scorr; pdr/' rank_gates_input.sby
  result=""
  for copy in gold gate; do
    cp -r "../$copy" .
    if [ $part = edge ]; then
      python3 "$root/tests/formal/read_products.py" $copy || { result="the $copy side was not edited"; break; }
    fi
    { echo '(* blackbox *)'; sed -n "/^module $box (/,/^);/p" "$copy/$box.sv"; echo endmodule; } > "${copy}_box.sv"
    sources="$copy/tsu_pkg.sv $copy/tsu_clock_gate.sv $copy/tsu_allocator.sv $copy/tsu_input_stage.sv"
    for name in $units; do
      sources="$sources $copy/$name.sv"
    done
    if ! yosys -q -l "read_$copy.log" -p "read_slang --top tsu_input_stage --ignore-assertions ../boxes.sv \
        ${copy}_box.sv $sources; hierarchy -top tsu_input_stage; proc; memory; flatten; opt_clean;
        write_json $copy.json" > /dev/null 2>&1; then
      tail -20 "read_$copy.log"
      result="the $copy side was not read"
      break
    fi
    python3 "$root/tests/formal/ungate.py" "$copy.json" tsu_input_stage "${copy}_cut.json" $box \
      || { result="the $copy side was not cut"; break; }
    python3 "$root/tests/formal/cut_state.py" "${copy}_cut.json" tsu_input_stage "$cut" "$keep" \
      "${copy}_cut_state.json" || { result="the state of the $copy side was not cut"; break; }
  done
  if [ -z "$result" ]; then
    python3 "$root/tests/formal/free_start.py" tsu_input_stage gold:gold_cut_state.json:gold_state.json \
      gate:gate_cut_state.json:gate_state.json || result="the sides were not given a free start"
  fi
  if [ -z "$result" ] && ! yosys -q -l miter.log -s rank_gates_input.ys > /dev/null 2>&1; then
    tail -20 miter.log
    result="the miter was not built"
  fi
  if [ -z "$result" ]; then
    timeout "${PROOF_TIMEOUT:-1200}" sby -f -d sby rank_gates_input.sby > sby.log 2>&1
    prover=$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | sed 's/DONE (//')
    grep -E 'summary|Status|engine_0' sby.log | tail -n 4
    [ "$prover" = PASS ] || result="${prover:-no result}, see $work/$part/sby.log"
  fi
  if [ -z "$result" ]; then
    echo "rank_gates_input proof, $part part: PASS"
  else
    echo "rank_gates_input proof, $part part: FAIL ($result)"
    status=1
  fi
done

if [ $status = 0 ] && [ "$parts" = "edge attribute" ]; then
  echo "rank_gates_input proof: PASS"
  exit 0
fi
if [ $status = 0 ]; then
  echo "rank_gates_input proof: FAIL, only the $parts part was run"
else
  echo "rank_gates_input proof: FAIL"
fi
exit 1
