# Steps shared by the arithmetic proofs, sourced after name is set

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/formal/$name}
rm -rf "$work"
mkdir -p "$work/src"

fail() {
  echo "$name proof: FAIL, $*"
  exit 1
}

# substitute SED FILE...: edits the copies in $work/src, which must change in exactly one line
# among them
substitute() {
  command=$1
  shift
  changed=0
  for file in "$@"; do
    sed "$command" "$work/src/$file" > "$work/src/$file.new" || fail "'$command' is not a sed command"
    changed=$((changed + $(diff "$work/src/$file" "$work/src/$file.new" | grep -c '^>')))
    mv "$work/src/$file.new" "$work/src/$file"
  done
  [ "$changed" = 1 ] || fail "'$command' changed $changed lines instead of one"
}

# cut PART MODULE 'INPUTS' 'OUTPUTS' REFERENCE FILE...: reads MODULE from the files in $work/src
# and keeps only the logic from the wires INPUTS, whose drivers are removed, to the wires
# OUTPUTS. The miter in PART/model.il compares it with the module in the file REFERENCE, whose
# ports carry the same names, for every value of INPUTS.
cut() {
  part=$1
  module=$2
  inputs=$3
  outputs=$4
  reference=$5
  shift 5
  keep=""
  for wire in $inputs $outputs; do
    keep="$keep w:$wire %d"
  done
  mkdir -p "$work/$part"
  (cd "$work/src" && yosys -q -l "../$part/model.log" -p "
    read_slang --ignore-assertions --top $module $*; hierarchy -top $module; proc; flatten
    expose -input $(printf ' w:%s' $inputs); expose $(printf ' w:%s' $outputs)
    delete -port x:* $keep; delete t:ICGx1_ASAP7_75t_R; opt_clean
    tee -q -o ../$part/ports.txt select -list x:*
    rename $module block; design -stash block
    read_slang $reference; hierarchy -auto-top; proc; rename -top reference
    design -copy-from block -as block block
    miter -equiv -flatten -make_assert reference block miter; hierarchy -top miter
    write_rtlil ../$part/model.il" > /dev/null 2>&1) || {
    tail -n 20 "$work/$part/model.log"; fail "the $part miter was not built"; }
  ports=$(wc -l < "$work/$part/ports.txt")
  [ "$ports" = $(echo $inputs $outputs | wc -w) ] || fail "$module kept $ports ports in the $part part"
}

# prove PART TOP [ENGINE DEPTH]: abc pdr or ENGINE on PART/model.il, a counterexample replayed in
# z3. The first part that does not end in a pass sets verdict, which starts as PASS.
prove() {
  cat > "$work/$1/prove.sby" <<SBY
[options]
mode prove
${4:+depth $4}
aigsmt z3
multiclock off

[engines]
${3:-abc pdr}

[script]
read_rtlil model.il
prep -top $2

[files]
model.il
SBY
  (cd "$work/$1" && timeout "${PROOF_TIMEOUT:-300}" sby -f -d sby prove.sby > sby.log 2>&1)
  status=$(grep -o 'DONE ([A-Z]*' "$work/$1/sby.log" | tail -n 1 | sed 's/DONE (//')
  grep -o 'Assert failed in .*' "$work/$1/sby.log" | head -n 3
  echo "$1: ${status:-no result}$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/ after \1 s/p' "$work/$1/sby.log")"
  if [ "$status" = FAIL ]; then
    yosys-witness display "$work/$1/sby/engine_0/trace.yw" 2> /dev/null | grep ' = ' | head -n 8
  fi
  if [ "$verdict" = PASS ] && [ "$status" = FAIL ]; then
    verdict="FAIL (counterexample in $1, see $work/$1/sby.log)"
  elif [ "$verdict" = PASS ] && [ "$status" != PASS ]; then
    verdict="FAIL (${status:-no result} in $1, see $work/$1/sby.log)"
  fi
}
