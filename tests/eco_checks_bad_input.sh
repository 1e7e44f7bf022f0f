#!/bin/bash
# ECO time and abstract checks on damaged inputs
set -u
views=${1:-build/views}
eco_views=${2:-build/eco/views}
work=build/eco/checks_bad_input
failures=0

say() {
  echo "eco_checks_bad_input: $1"
}

[ -s "$views/fbc.lef" ] || { say "no $views/fbc.lef"; say "FAIL"; exit 1; }
[ -s "$eco_views/fbc.lef" ] || { say "no $eco_views/fbc.lef"; say "FAIL"; exit 1; }
rm -rf "$work"
mkdir -p "$work/views"

# Run a check that must fail and print its failure
expect_failure() {
  local name=$1
  shift
  if make --no-print-directory "$@" > "$work/$name.log" 2>&1; then
    say "$name: the check passed on a damaged input"
    failures=$((failures + 1))
  elif grep -q "FAIL" "$work/$name.log"; then
    say "$name: failed as expected: $(grep FAIL "$work/$name.log" | head -1)"
  else
    say "$name: the check stopped without its FAIL line"
    failures=$((failures + 1))
  fi
}

# Stage times over the limit, and without an end
printf 'start 1000\nnetlist 1100\nviews 3801\n' > "$work/slow_times.txt"
expect_failure slow check-eco-time ECO_TIMES="$work/slow_times.txt"
printf 'start 1000\nnetlist 1100\n' > "$work/unfinished_times.txt"
expect_failure unfinished check-eco-time ECO_TIMES="$work/unfinished_times.txt"

# A macro a little wider than release 1.1's
sed '0,/^  SIZE /s/^  SIZE \([0-9.]*\) BY/  SIZE 249.000 BY/' "$eco_views/fbc.lef" > "$work/views/fbc.lef"
if cmp -s "$work/views/fbc.lef" "$eco_views/fbc.lef"; then
  say "the damaged abstract equals the view"
  failures=$((failures + 1))
fi
expect_failure wider check-eco-abstract VIEWS="$work/views" ECO=build/eco

# A missing abstract
expect_failure missing check-eco-abstract VIEWS="$work/none" ECO=build/eco

if [ "$failures" -ne 0 ]; then
  say "$failures damaged inputs were not caught"
  say "FAIL"
  exit 1
fi
say "PASS"
