#!/bin/sh
# Proof (abc pdr, witnesses by z3) that the reciprocal's stage 2 gives the quotient bits and
# remainder of plain restoring steps for every 33-bit fraction. Prints PASS only when the prover
# finishes with a pass.
set -u
name=recip_stage2
. "$(dirname "$0")/proof_steps.sh"

for file in "$rtl_dir/tsu_pkg.sv" "$rtl_dir/tsu_clock_gate.sv" "$rtl_dir/tsu_recip.sv" \
    "$root/tests/formal/boxes.sv" "$root/tests/formal/recip_stage2.sv"; do
  cp "$file" "$work/src/" || fail "$file missing"
done

# SUBSTITUTION is a sed command that must change exactly one line of the reciprocal, to see the
# proof fail on a bad change.
if [ -n "${SUBSTITUTION:-}" ]; then
  substitute "$SUBSTITUTION" tsu_recip.sv
fi

# The stage 1 fraction register is cut, so the stage 2 logic is proved for every value it can hold.
verdict=PASS
cut stage2 tsu_recip st01_fraction "bit2 bit3 remainder02" recip_stage2.sv \
  tsu_pkg.sv boxes.sv tsu_clock_gate.sv tsu_recip.sv
prove stage2 miter
echo "$name proof: $verdict"
[ "$verdict" = PASS ]
