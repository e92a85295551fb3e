#!/usr/bin/env bash
# Steps of the CI run; every step runs, and any failure fails the whole.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

step function make --no-print-directory ci-function
step flow make --no-print-directory ci-flow

if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
