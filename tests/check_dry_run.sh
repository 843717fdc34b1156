#!/bin/sh
# Dry runs of the given goals (final, signoff and test unless named) must leave build/ as it was
set -u
cd "$(dirname "$0")/.."

goals=${*:-final signoff test}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Path, date, size and type of every entry, then every file's content
listing() {
  find build/ -printf '%p %T@ %s %y\n' | sort
  find build/ -type f -print0 | sort -z | xargs -0 -r sha256sum
}

# A dry run may stop at the stamp check of a stale stage. Any other stop
# fails the check, because the rest of that dry run was never tried.
listing > "$work/before"
status=0
for goal in $goals; do
  make -n "$goal" > "$work/dry_run.log" 2>&1
  exit_code=$?
  echo "make -n $goal: exit $exit_code, $(wc -l < "$work/dry_run.log") lines"
  grep -E '^[a-z/_-]+: (inputs changed|build/[^ ]+ (is stale|is older|holds no))' "$work/dry_run.log" \
    > "$work/messages"
  sed 's/^/  /' "$work/messages"
  if [ $exit_code -ne 0 ] && ! grep -q -E ': build/[^ ]+ (is stale|is older|holds no)' "$work/messages"; then
    echo "  make -n $goal stopped without a stale stage:"
    tail -n 5 "$work/dry_run.log" | sed 's/^/  /'
    status=1
  fi
done
listing > "$work/after"

entries=$(grep -c " [fdl]$" "$work/before")
if ! cmp -s "$work/before" "$work/after"; then
  echo "check_dry_run: FAIL, the dry runs changed build/:"
  diff "$work/before" "$work/after" | head -n 40
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "check_dry_run: FAIL, build/ is unchanged but a dry run could not finish"
  exit 1
fi
echo "check_dry_run: PASS, build/ is unchanged ($entries entries)"
