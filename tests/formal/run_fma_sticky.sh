#!/bin/sh
# Proof (k-induction in z3) that the FMA's mutants with the sticky bit set when c is not
# shifted change no result, in any cycle from a start of zeros. Prints PASS only when the
# prover finishes with a pass on every mutant.
set -u
name=fma_sticky
. "$(dirname "$0")/proof_steps.sh"
cp "$rtl_dir/tsu_fma.sv" "$work/src/" || fail "tsu_fma.sv missing"

# The mutants: the sticky bit set in the arm that leaves c in place, which also clears the
# carry-in of a subtraction, and the stage 1 sticky register set whenever c stays in place,
# with the carry-in as it is. SUBSTITUTION gives another change, for example one that is not
# equivalent, to see the proof fail.
arm="s/^      addend_sticky = 1'b0;\$/      addend_sticky = 1'b1;/"
register="s/^    st1_sticky <= addend_sticky;\$/    st1_sticky <= addend_sticky | align_none;/"

# Each side reads the whole FMA, whose four stages run on clk without an enable, so from equal
# inputs the outputs are compared after the pipeline in every cycle. The induction depth must
# cover the three stage registers. z3 runs it because PDR found no counterexample within 300 s
# for a sticky bit forced in the shifting arm.
mutant() {
  cp "$work/src/tsu_fma.sv" "$work/src/$1.sv"
  substitute "$2" "$1.sv"
  echo "$1: $(diff "$work/src/tsu_fma.sv" "$work/src/$1.sv" | sed -n 's/^> *//p')"
  sed -i 's/^module tsu_fma (/module tsu_fma_mutant (/' "$work/src/$1.sv"
  mkdir -p "$work/$1"
  (cd "$work/src" && yosys -q -l "../$1/model.log" -p "
    read_slang --allow-use-before-declare tsu_fma.sv $1.sv; proc; opt_clean
    miter -equiv -flatten -make_assert tsu_fma tsu_fma_mutant miter; hierarchy -top miter; zinit -all
    write_rtlil ../$1/model.il" > /dev/null 2>&1) || {
    tail -n 20 "$work/$1/model.log"; fail "the $1 miter was not built"; }
  prove "$1" miter "smtbmc z3" 5
}

verdict=PASS
if [ -n "${SUBSTITUTION:-}" ]; then
  mutant substitution "$SUBSTITUTION"
else
  mutant arm "$arm"
  mutant register "$register"
fi
echo "$name proof: $verdict"
[ "$verdict" = PASS ]
