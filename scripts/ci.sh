#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -h -E '^(SIGNOFF|[0-9]+ passed, [0-9]+ failed|(PASS|FAIL|OPEN) )' "$log" | sed 's/^/    /' | tail -n 30
}

# The checks' own threads, pinned so that runs repeat
export CHECK_THREADS=8

step model make model
step bench make bench
step four-state-reset make four-state-reset
step lanes make lanes
step signoff make signoff-ci
step eco-formal make eco-formal
step eco2-signoff make eco2-signoff-ci
step flow make flow-ci
step early make early
step equiv make equiv
step eco make eco
step eco2 make eco2
step eco2-equiv make eco2-equiv ECO2_EQUIV_WRITTEN=0
step scan-flush make scan-flush
step flat-timing make flat-timing-ci

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
