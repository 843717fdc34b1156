#!/bin/sh
# Proof (k-induction and abc pdr) that the reciprocal's rank gates change nothing the plane path
# takes: the gated reciprocal gives the reference one's result whenever its valid bit is set, and
# the plane path takes the result only then. Prints PASS only when both parts finish with a pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/rank_gates_plane}
rm -rf "$work"
mkdir -p "$work/src"

# The reference is the same reciprocal with every stage register on clk, renamed so that both
# can be read together. It is made from the RTL before SUBSTITUTION, so a change to the gated
# side shows as a difference.
if [ -n "${REFERENCE:-}" ] || [ -n "${REFERENCE_DIR:-}" ]; then
  echo "rank_gates_plane proof: FAIL, the reference is made from the RTL, so REFERENCE and" \
    "REFERENCE_DIR are not read"
  exit 1
fi
sed -e 's/^module tsu_recip \(#\)\{0,1\}(/module tsu_recip_reference \1(/' -e 's/posedge stage_clk\[[0-9]*\]/posedge clk/' \
  "$rtl_dir/tsu_recip.sv" > "$work/src/tsu_recip_reference.sv" 2> /dev/null
stages=$(sed -n 's/^ *localparam int STAGES = \([0-9]*\);$/\1/p' "$rtl_dir/tsu_recip.sv" 2> /dev/null)
moved=$(grep -c 'always_ff @(posedge clk) begin$' "$work/src/tsu_recip_reference.sv")
gated=$(grep -c 'always_ff @(posedge clk) begin$' "$rtl_dir/tsu_recip.sv")
if ! grep -q '^module tsu_recip_reference #\{0,1\}(' "$work/src/tsu_recip_reference.sv" || [ -z "$stages" ] \
    || [ $((moved - gated)) != "$stages" ] || grep -q 'posedge stage_clk' "$work/src/tsu_recip_reference.sv"; then
  echo "rank_gates_plane proof: FAIL, the reference did not get all ${stages:-?} stages onto clk"
  exit 1
fi

changed_files="tsu_recip tsu_sequencer tsu_plane_path"
for name in tsu_pkg tsu_clock_gate tsu_fma tsu_plane_context tsu_plane_lane tsu_eye_context \
    tsu_write_stage $changed_files; do
  cp "$rtl_dir/$name.sv" "$work/src/" || { echo "rank_gates_plane proof: FAIL, $name.sv missing"; exit 1; }
done
cp "$root/tests/formal/boxes.sv" "$root/tests/formal/early_gate.sv" "$root/tests/formal/rank_gates.sv" \
  "$work/src/"

# SUBSTITUTION is a sed command that must change exactly one line of the changed RTL, to see the
# proof fail on a bad change.
changed=0
if [ -n "${SUBSTITUTION:-}" ]; then
  for name in $changed_files; do
    sed "$SUBSTITUTION" "$work/src/$name.sv" > "$work/src/$name.new"
    changed=$((changed + $(diff "$work/src/$name.sv" "$work/src/$name.new" | grep -c '^>')))
    mv "$work/src/$name.new" "$work/src/$name.sv"
  done
  if [ "$changed" != 1 ]; then
    echo "rank_gates_plane proof: FAIL, the substitution changed $changed lines instead of one"
    exit 1
  fi
fi

# The reader has no $onehot0, so the sequencer's copy spells it out.
sed -i "s/\$onehot0(\([a-z0-9_]*\))/((\1 \& (\1 - 1'b1)) == '0)/g" "$work/src/tsu_sequencer.sv"
grep -q 'onehot0' "$work/src/tsu_sequencer.sv" && { echo "rank_gates_plane proof: FAIL, \$onehot0 left"; exit 1; }

cd "$work"
# Each part is flattened, its clock gates become enables and it starts from zeros. The reads part
# is the two-lane plane path with the acceptance model of the early gate proof, and only the RTL's
# own assertions are kept as outputs, so the data paths drop out. PARTS runs some parts only.
result=PASS
for part in ${PARTS:-recip reads}; do
  case $part in
    recip)
      top=recip_pair
      files="src/tsu_pkg.sv src/boxes.sv src/tsu_clock_gate.sv src/tsu_recip_reference.sv src/tsu_recip.sv
        src/rank_gates.sv"
      engine="smtbmc yices" ;;
    reads)
      top=plane_env
      files="src/tsu_pkg.sv src/boxes.sv src/tsu_clock_gate.sv src/tsu_fma.sv src/tsu_recip.sv
        src/tsu_sequencer.sv src/tsu_plane_context.sv src/tsu_plane_lane.sv src/tsu_eye_context.sv
        src/tsu_write_stage.sv src/tsu_plane_path.sv src/early_gate.sv"
      engine="abc pdr" ;;
    *)
      echo "rank_gates_plane proof: FAIL, no part $part"
      exit 1 ;;
  esac
  mkdir -p $part
  if ! yosys -q -l "$part/read.log" -p "read_slang --top $top --allow-use-before-declare $(echo $files);
      hierarchy -top $top; proc; memory; flatten; delete -output $top/o:*; opt_clean;
      write_json $part/flat.json" > /dev/null 2>&1; then
    tail -20 "$part/read.log"
    echo "rank_gates_plane proof: FAIL, the $part part was not read"
    exit 1
  fi
  python3 "$root/tests/formal/ungate.py" "$part/flat.json" $top "$part/ungated.json" || {
    echo "rank_gates_plane proof: FAIL, the clock gates of the $part part were not removed"; exit 1; }
  checks=$(grep -c '"type": "\$check"' "$part/ungated.json")
  if [ "$checks" -lt 1 ]; then
    echo "rank_gates_plane proof: FAIL, the $part part has no assertion"
    exit 1
  fi
  if ! yosys -q -l "$part/model.log" -p "read_json $part/ungated.json; rename $top top; hierarchy -top top;
      setundef -zero; zinit -all; write_rtlil $part/model.il" > /dev/null 2>&1; then
    tail -20 "$part/model.log"
    echo "rank_gates_plane proof: FAIL, the $part model was not built"
    exit 1
  fi
  cat > "$part/prove.sby" <<SBY
[options]
mode prove
depth 4
aigsmt z3
multiclock off

[engines]
$engine

[script]
read_rtlil model.il
prep -top top

[files]
model.il
SBY
  (cd $part && timeout ${PROOF_TIMEOUT:-900} sby -f -d sby prove.sby > sby.log 2>&1)
  status=$(grep -o 'DONE ([A-Z]*' "$part/sby.log" | tail -n 1 | sed 's/DONE (//')
  grep -E 'summary|Assert' "$part/sby.log" | grep -v Elapsed | tail -n 4
  echo "$part: $checks assertions, ${status:-no result}"
  if [ "$status" != PASS ]; then
    result="FAIL (${status:-no result} in $part, see $work/$part/sby.log)"
  fi
done

echo "rank_gates_plane proof: $result"
[ "$result" = PASS ]
