#!/bin/sh
# Runs a check on a bad change and passes only when the check fails with PATTERN in its output
# Usage: must_fail.sh SCRIPT PATTERN SUBSTITUTION
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
script=$1
pattern=$2
check=$(basename "$script" .sh)
work=$root/build/must_fail/$check
log=$work.log
mkdir -p "$root/build/must_fail"

if SUBSTITUTION=$3 WORK_DIR="$work" sh "$root/$script" > "$log" 2>&1; then
  cat "$log"
  echo "$check on '$3': FAIL, the check passed"
  exit 1
fi
cat "$log"
if ! grep -q -e "$pattern" "$log"; then
  echo "$check on '$3': FAIL, the check failed without '$pattern'"
  exit 1
fi
echo "$check on '$3': PASS, the check failed with '$pattern'"
