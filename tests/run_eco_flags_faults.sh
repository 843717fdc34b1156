#!/bin/sh
# Each check of the metal-only ECO must fail on a bad input: the hash check on a
# changed base DEF, the V1 landing check on a via moved off its pin, the GDS
# comparison on an M1 shape added to the ECO's GDS, and the wiring comparison
# on a DEF in which a net outside the ECO has moved.
# Run by make eco-flags-faults, which gives the environment below.
set -u
cd "$(dirname "$0")/.."

work=$WORK_DIR
rm -rf "$work"
mkdir -p "$work/base" "$work/hash"
passed=0
failed=0

verdict() {
  if [ "$2" = expected ]; then
    echo "eco faults: PASS, $1"
    passed=$((passed + 1))
  else
    echo "eco faults: FAIL, $1"
    failed=$((failed + 1))
  fi
}

# A comparison must exit non-zero and print the line that names the fault
must_fail() {
  description=$1
  pattern=$2
  report=$3
  shift 3
  "$@" > "$report"
  status=$?
  grep "NOT \|FAIL" "$report"
  if [ $status -ne 0 ] && grep -q "$pattern" "$report"; then
    verdict "$description" expected
  else
    verdict "$description: not caught (exit $status), see $report" unexpected
  fi
}

# Hash check on a base DEF with one coordinate changed
$PYTHON_EXE - "$ECO_BASE_DEF" "$work/base/tsu.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"\+ ROUTED M2 \( (\d+) ", text)
moved = text[:match.start(1)] + str(int(match.group(1)) + 36) + text[match.end(1):]
open(sys.argv[2], "w").write(moved)
EOF
if ECO_BASE_DEF=$work/base/tsu.def STAGE_DIR=$work/hash $PNR_RUN flow/tsu/eco_flags.tcl > "$work/hash/eco_flags.log" 2>&1; then
  verdict "the stage ran on a changed base DEF" unexpected
elif grep -q "differs from the one recorded" "$work/hash/eco_flags.log" && [ ! -f "$work/hash/tsu_edited.def" ]; then
  grep "sha256" "$work/hash/eco_flags.log"
  verdict "the hash check stops the stage on a changed base DEF" expected
else
  verdict "the stage failed on a changed base DEF for another reason, see $work/hash/eco_flags.log" unexpected
fi

# V1 landing check on an ECO net whose first via from M1 has moved off its pin
mkdir -p "$work/landing"
cp "$ECO_FINAL_DIR/eco_nets.txt" "$work/landing/"
$PYTHON_EXE - "$ECO_FINAL_DIR/tsu.def" "$ECO_FINAL_DIR/eco_nets.txt" "$work/landing/tsu.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
own = set(open(sys.argv[2]).read().split())
nets = text.index("\nNETS ")
for match in re.finditer(r"^    - (\S+) [^;]*?NEW M1 \( (\d+) \d+ \) VIA12", text[nets:], re.M | re.S):
    if match.group(1) in own:
        start, end = nets + match.start(2), nets + match.end(2)
        open(sys.argv[3], "w").write(text[:start] + str(int(match.group(2)) + 54) + text[end:])
        print(f"eco faults: moved a VIA12 of {match.group(1)} by 54 nm")
        break
EOF
if STAGE_DIR=$work/landing $PNR_RUN flow/tsu/eco_final.tcl > "$work/landing/eco_final.log" 2>&1; then
  verdict "the final checks passed a VIA12 moved off its pin" unexpected
elif grep "not inside an M1 pin" "$work/landing/eco_final.log"; then
  verdict "the V1 landing check fails on a VIA12 moved off its pin" expected
else
  verdict "the final checks failed for another reason, see $work/landing/eco_final.log" unexpected
fi

# Wiring comparison on a net outside the ECO whose first M2 point has moved
$PYTHON_EXE - "$ECO_FINAL_DIR/tsu.def" "$ECO_FINAL_DIR/eco_nets.txt" "$work/tsu_moved.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
own = set(open(sys.argv[2]).read().split())
nets = text.index("\nNETS ")
for match in re.finditer(r"^    - (\S+) [^;]*?\+ ROUTED M2 \( (\d+) ", text[nets:], re.M | re.S):
    if match.group(1) not in own:
        start, end = nets + match.start(2), nets + match.end(2)
        open(sys.argv[3], "w").write(text[:start] + str(int(match.group(2)) + 36) + text[end:])
        print(f"eco faults: moved the first M2 point of {match.group(1)}")
        break
EOF
must_fail "the wiring comparison fails on a moved net outside the ECO" "NOT AN ECO NET" "$work/wiring_compare.txt" \
  $PYTHON_EXE scripts/def_wiring_compare.py --base "$ECO_BASE_DEF" --eco "$work/tsu_moved.def" \
  --nets "$ECO_FINAL_DIR/eco_nets.txt"

# GDS comparison on an M1 shape added to the ECO's GDS
$PYTHON_EXE - "$ECO_FINAL_DIR/tsu.gds" "$work/tsu_m1.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(19, 0)).insert(db.DBox(100.0, 50.0, 100.2, 50.018))
layout.write(sys.argv[2])
EOF
must_fail "the GDS comparison fails on an added M1 shape" "^gds_compare: M1 .*NOT ALLOWED" "$work/gds_compare.txt" \
  $PYTHON_EXE scripts/gds_compare.py --base "$ECO_BASE_GDS" --eco "$work/tsu_m1.gds" \
  --tech "$ECO_FINAL_DIR/klayout.lyt" --threads "$THREADS" --allow $ECO_LAYERS_ALLOWED

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
