#!/bin/sh
# Proof (abc pdr, witnesses by z3) that the edge eye's carry-save and Kogge-Stone functions and the
# subtractor's Kogge-Stone sum give the plain sums for all inputs. Prints PASS only when the
# prover finishes with a pass on every part.
set -u
name=adders
. "$(dirname "$0")/proof_steps.sh"

for file in "$rtl_dir/tsu_edge_eye.sv" "$rtl_dir/tsu_fp_sub.sv" "$rtl_dir/tsu_clock_gate.sv" \
    "$root/tests/formal/boxes.sv" "$root/tests/formal/edge_adders.sv" "$root/tests/formal/fp_sub_sum.sv"; do
  cp "$file" "$work/src/" || fail "$file missing"
done

# SUBSTITUTION is a sed command that must change exactly one line of the two units, to see the
# proof fail on a bad change.
if [ -n "${SUBSTITUTION:-}" ]; then
  substitute "$SUBSTITUTION" tsu_edge_eye.sv tsu_fp_sub.sv
fi

verdict=PASS
for part in ${PARTS:-edge fp_sub}; do
  case $part in
    edge)
      # the edge eye's functions, copied from its RTL, in one assertion each
      mkdir -p "$work/edge"
      python3 "$root/tests/formal/rtl_functions.py" "$work/src/tsu_edge_eye.sv" edge_eye_functions \
        "$work/src/edge_eye_functions.sv" compress prefix_add product_difference \
        || fail "the functions were not copied"
      (cd "$work/src" && yosys -q -l ../edge/model.log -p "
        read_slang --top edge_adders edge_eye_functions.sv edge_adders.sv; hierarchy -top edge_adders
        proc; flatten; select -assert-count 3 t:\$check; write_rtlil ../edge/model.il" > /dev/null 2>&1) || {
        tail -n 20 "$work/edge/model.log"; fail "the edge part was not read"; }
      prove edge edge_adders ;;
    fp_sub)
      # the stage 1 registers are cut, so the sum is proved for every value they can hold
      cut fp_sub tsu_fp_sub "st1_larger st1_smaller st1_subtract" sum fp_sub_sum.sv \
        boxes.sv tsu_clock_gate.sv tsu_fp_sub.sv
      prove fp_sub miter ;;
    *)
      fail "no part $part" ;;
  esac
done
echo "$name proof: $verdict"
[ "$verdict" = PASS ]
