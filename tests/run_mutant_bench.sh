#!/bin/sh
# Top-level testbench against a mutant of rtl/ given as a patch
# Usage: run_mutant_bench.sh NAME PATCH PATTERN
# Passes only when the bench fails on the patched copy and a failing run prints
# PATTERN, the error that the mutant must raise.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
name=$1
patch_file=$2
pattern=$3
work=${WORK_DIR:-$root/build/mutant_$name}
seeds=${SEEDS:-"1 2 3 4 5"}
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/design.json")

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

# Patch
# Every hunk must apply where it was made, so an offset or fuzz fails as a
# rejected hunk does.
if [ ! -f "$patch_file" ]; then
  echo "$name mutant: FAIL, no patch $patch_file"
  exit 1
fi
if ! patch -p1 -d "$work/rtl" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" \
  > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "$name mutant: FAIL, $patch_file does not apply to rtl/"
  exit 1
fi
if grep -q -i 'offset\|fuzz' "$work/patch.log"; then
  cat "$work/patch.log"
  echo "$name mutant: FAIL, $patch_file applies only with an offset or fuzz"
  exit 1
fi
if diff -r -q "$root/rtl" "$work/rtl" > /dev/null; then
  echo "$name mutant: FAIL, $patch_file changes nothing in rtl/"
  exit 1
fi
grep '^patching' "$work/patch.log"

# Every run from the zero start
RTL_DIR="$work/rtl" WORK_DIR="$work/bench" sh "$root/tests/run_bench.sh" > "$work/bench.txt" 2>&1
cat "$work/bench.txt"
if grep -q "build failed" "$work/bench.txt"; then
  echo "$name mutant: FAIL, the mutant did not build"
  exit 1
fi
caught=$(awk '$NF == "FAIL" && $(NF-1) == "BENCH" { print $1 }' "$work/bench.txt")

# The flags run from random starts, as the bench configuration runs it
for seed in $seeds; do
  log="$work/bench/flags_seed$seed.log"
  "$work/bench/obj/tsu_tb" +test=flags +period_ns="$period_ns" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "flags, random start $seed: ${last:-no verdict}"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    caught="$caught flags_seed$seed"
  fi
done

# Verdict
if [ -z "$caught" ]; then
  echo "$name mutant: FAIL, every run of the bench passed on the mutant"
  exit 1
fi
matched=""
for run in $caught; do
  if grep -q -e "$pattern" "$work/bench/$run.log"; then
    matched="$matched $run"
  fi
done
if [ -z "$matched" ]; then
  echo "$name mutant: FAIL, the bench failed ($(echo $caught)) but no run printed '$pattern'"
  exit 1
fi
for run in $matched; do
  grep -m 1 -e "$pattern" "$work/bench/$run.log" | sed "s/^/$run: /"
done
echo "$name mutant: PASS, caught by $(echo $caught | wc -w) runs ($(echo $caught)), '$pattern' in$matched"
exit 0
