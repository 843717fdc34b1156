#!/bin/sh
# Three-lane bench against the plane context's early gate with its enable inverted. Passes only
# when the bench fails on the mutant and the same runs pass on the unchanged RTL.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/mutant_lanes3}
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl_dir" "$work/rtl" || { echo "early gate mutant, three lanes: FAIL, no RTL in $rtl_dir"; exit 1; }
cp -r "$rtl_dir" "$work/rtl_original"

# the mutant: the early gate's enable inverted, as the mutant draw lists it
substitution=${SUBSTITUTION:-"s/^    \.enable(early_load),\$/    .enable(~early_load),/"}
sed -i "$substitution" "$work/rtl/tsu_plane_context.sv"
changed=$(diff "$work/rtl_original/tsu_plane_context.sv" "$work/rtl/tsu_plane_context.sv" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "early gate mutant, three lanes: FAIL, the substitution changed $changed lines instead of one"
  exit 1
fi

# mutant, every run
LANES=3 RTL_DIR="$work/rtl" WORK_DIR="$work/mutant" sh "$root/tests/run_bench.sh" > "$work/mutant.txt" 2>&1
cat "$work/mutant.txt"
if grep -q "build failed" "$work/mutant.txt"; then
  echo "early gate mutant, three lanes: FAIL, the mutant did not build"
  exit 1
fi
caught=$(awk '$NF == "FAIL" && $(NF-1) == "BENCH" { print $1 }' "$work/mutant.txt")
if [ -z "$caught" ]; then
  echo "early gate mutant, three lanes: FAIL, no run of the bench failed on the mutant"
  exit 1
fi

# The same runs on the unchanged RTL must pass, so that the failures belong to the mutant.
LANES=3 RTL_DIR="$work/rtl_original" WORK_DIR="$work/original" sh "$root/tests/run_bench.sh" $caught \
  > "$work/original.txt" 2>&1
status=$?
sed 's/^/original: /' "$work/original.txt"
if [ $status -ne 0 ]; then
  echo "early gate mutant, three lanes: FAIL, the unchanged RTL fails these runs as well"
  exit 1
fi
echo "early gate mutant, three lanes: PASS, caught by $(echo $caught | wc -w) runs ($(echo $caught))"
exit 0
