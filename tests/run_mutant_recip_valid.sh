#!/bin/sh
# The reciprocal's reset value of valid_stage with bit 1 set (the mutant that the
# sign-off draw of release 1.2 left) must fail the reciprocal unit testbench
set -u
cd "$(dirname "$0")/.."

work=${WORK_DIR:-build/mutant_recip_valid}
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/tsu_pkg.sv rtl/tsu_clock_gate.sv "$work/rtl/"
sed "s/^      valid_stage <= '0;\$/      valid_stage <= 11'b00000000010;/" rtl/tsu_recip.sv > "$work/rtl/tsu_recip.sv"
changed=$(diff rtl/tsu_recip.sv "$work/rtl/tsu_recip.sv" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "recip valid mutant: FAIL, the substitution changed $changed lines instead of one"
  exit 1
fi

if RTL_DIR="$work/rtl" WORK_DIR="$work/build" sh tests/run_recip_test.sh > "$work/run.log" 2>&1; then
  echo "recip valid mutant: FAIL, the reciprocal testbench passed on the mutant"
  exit 1
fi
grep -m 3 "without a valid determinant" "$work/run.log"
if ! grep -q "without a valid determinant" "$work/run.log"; then
  echo "recip valid mutant: FAIL, the testbench failed for another reason, see $work/run.log"
  exit 1
fi
echo "recip valid mutant: PASS, caught by the reciprocal testbench"
