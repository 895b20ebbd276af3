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

# Each gate checks the top that ships, the reset delay ECO's, and the
# partition. Release 2.0's own top, RTL and bench are checked by make alone.
step model make eco-model
step four-state-reset make eco4-four-state-reset
step signoff make signoff-ci
step eco-formal make eco-formal
step flow make flow-ci
step eco4 make eco4
step route make eco4-route-check
step router-reports make router-reports
step reset-ports make reset-ports-flow
step early make early
step equiv make equiv EQUIV_LEVELS=sme_part
step eco4-equiv make eco4-equiv ECO4_EQUIV_WRITTEN=0
step scan-flush make eco4-scan-flush
step flat-timing make flat-timing-ci

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
