#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "== PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "== FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

step bench make bench
step synth make synth
step place make place
step early make early
step equiv-synth make equiv-synth
step equiv-layout make equiv-layout
step floorplan make check-floorplan

echo "== failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
