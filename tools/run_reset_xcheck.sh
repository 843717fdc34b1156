#!/usr/bin/env bash
# Four-state reset check of the RTL in poppy: tools/run_reset_xcheck.sh [RTL_LIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_list=${1:-$root/rtl/files.f}
out=${XCHECK_DIR:-build/xcheck}
threads=${THREADS:-4}
seed=${SEED:-1}
reset_lengths=${RESET_CYCLES:-4 16}

fail() {
  echo "reset_xcheck: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
[[ -f $rtl_list ]] || fail "no RTL list $rtl_list"

# File list: the RTL, relative to the repository, then the cell models and the bench
mkdir -p "$out"
{
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$rtl_list" | while read -r file; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$root/$file" ;;
    esac
  done
  ls "$root"/tb/models/*.sv
  echo "$root/tests/reset_xcheck_tb.sv"
} > "$out/files.f"
while read -r file; do
  [[ -f $file ]] || fail "$file is listed but missing"
done < "$out/files.f"

# One run per reset length, each from an all-X start
passed=0
failed=0
for length in $reset_lengths; do
  log=$out/reset_$length.log
  status=0
  poppy sim -f "$out/files.f" --top reset_xcheck_tb --seed "$seed" --threads "$threads" \
    --build-threads "$threads" "+reset_cycles=$length" > "$log" 2>&1 || status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [[ -z $summary ]]; then
    tail -n 30 "$log"
    fail "run with a $length-cycle reset ended without a summary (exit $status)"
  fi
  grep -E '^(rst_n|note:|[a-z0-9_]+ +(known|X or Z))' "$log" | sed "s/^/reset $length: /"
  run_passed=${summary%% passed*}
  run_failed=$(sed 's/.*, \([0-9]*\) failed/\1/' <<< "$summary")
  if [[ $run_failed -eq 0 && $status -ne 0 ]]; then
    tail -n 30 "$log"
    fail "run with a $length-cycle reset exited $status after \"$summary\""
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
