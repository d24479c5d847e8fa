#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=""

# tell whether signoff/pending lists a project row for this step
listed_miss() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

# run one step and count it
step() {
  local name=$1
  shift
  echo "== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "== PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed_miss "$name"; then
    echo "== LISTED $name ($((SECONDS - start)) s): $(grep -E "^$name[[:space:]]" signoff/pending)"
    listed=$((listed + 1))
  else
    echo "== FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

step bench make bench
step lanes make lanes
step synth make synth
step place make place
step layout make check-layout
step floorplan make check-floorplan
step early make early
step equiv-synth make equiv-synth
step route make route
step route-check make check-route
step equiv-layout make equiv-layout EQUIV_STAGE=5_route

echo "== listed misses: $listed"
echo "== failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
