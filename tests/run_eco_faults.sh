#!/bin/sh
# Checks of the metal-only ECO stage, each on a bad input made from the base's
# final layout in BASE_DIR. Run by make eco-faults, which gives the environment.
set -u
cd "$(dirname "$0")/.."

work=$WORK_DIR
rm -rf "$work"
mkdir -p "$work/base" "$work/hash" "$work/landing"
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

# Hash check on a base DEF with one coordinate changed, against the sha256 of
# the unchanged DEF. The check stops the stage before the edit is read.
sha256sum "$BASE_DIR/tsu.def" > "$work/hash/base.sha256"
$PYTHON_EXE - "$BASE_DIR/tsu.def" "$work/base/tsu.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"\+ ROUTED M2 \( (\d+) ", text)
moved = text[:match.start(1)] + str(int(match.group(1)) + 36) + text[match.end(1):]
open(sys.argv[2], "w").write(moved)
EOF
if ECO_BASE_DEF=$work/base/tsu.def ECO_BASE_SHA256=$work/hash/base.sha256 ECO_EDIT=/dev/null STAGE_DIR=$work/hash \
  $PNR_RUN flow/tsu/eco_edit.tcl > "$work/hash/eco_edit.log" 2>&1; then
  verdict "the stage ran on a changed base DEF" unexpected
elif grep -q "differs from the one recorded" "$work/hash/eco_edit.log" && [ ! -f "$work/hash/tsu_edited.def" ]; then
  grep "sha256" "$work/hash/eco_edit.log"
  verdict "the hash check stops the stage on a changed base DEF" expected
else
  verdict "the stage failed on a changed base DEF for another reason, see $work/hash/eco_edit.log" unexpected
fi

# V1 landing check on a net whose first via from M1 has moved off its pin,
# with that net as the only ECO net
$PYTHON_EXE - "$BASE_DIR/tsu.def" "$work/landing/tsu.def" "$work/landing/eco_nets.txt" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
match = re.search(r"^    - (\S+) [^;]*?(?:ROUTED|NEW) M1 \( (\d+) \d+ \) VIA12", text[nets:], re.M | re.S)
start, end = nets + match.start(2), nets + match.end(2)
open(sys.argv[2], "w").write(text[:start] + str(int(match.group(2)) + 54) + text[end:])
open(sys.argv[3], "w").write(match.group(1) + "\n")
print(f"eco faults: moved a VIA12 of {match.group(1)} by 54 nm")
EOF
if STAGE_DIR=$work/landing $PNR_RUN flow/tsu/eco_final.tcl > "$work/landing/eco_final.log" 2>&1; then
  verdict "the final checks passed a VIA12 moved off its pin" unexpected
elif grep "not inside an M1 pin" "$work/landing/eco_final.log"; then
  verdict "the V1 landing check fails on a VIA12 moved off its pin" expected
else
  verdict "the final checks failed for another reason, see $work/landing/eco_final.log" unexpected
fi

# Wiring comparison on a net whose first M2 point has moved, with no ECO net
: > "$work/no_nets.txt"
$PYTHON_EXE - "$BASE_DIR/tsu.def" "$work/tsu_moved.def" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
match = re.search(r"^    - (\S+) [^;]*?\+ ROUTED M2 \( (\d+) ", text[nets:], re.M | re.S)
start, end = nets + match.start(2), nets + match.end(2)
open(sys.argv[2], "w").write(text[:start] + str(int(match.group(2)) + 36) + text[end:])
print(f"eco faults: moved the first M2 point of {match.group(1)}")
EOF
must_fail "the wiring comparison fails on a moved net outside the ECO" "NOT AN ECO NET" "$work/wiring_compare.txt" \
  $PYTHON_EXE scripts/def_wiring_compare.py --base "$BASE_DIR/tsu.def" --eco "$work/tsu_moved.def" \
  --nets "$work/no_nets.txt"

# GDS comparison on an M1 shape added to the base's GDS
$PYTHON_EXE - "$BASE_DIR/tsu.gds" "$work/tsu_m1.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(19, 0)).insert(db.DBox(100.0, 50.0, 100.2, 50.018))
layout.write(sys.argv[2])
EOF
must_fail "the GDS comparison fails on an added M1 shape" "^gds_compare: M1 .*NOT ALLOWED" "$work/gds_compare.txt" \
  $PYTHON_EXE scripts/gds_compare.py --base "$BASE_DIR/tsu.gds" --eco "$work/tsu_m1.gds" \
  --tech "$BASE_DIR/klayout.lyt" --threads "$THREADS" --allow $ECO_LAYERS_ALLOWED

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
