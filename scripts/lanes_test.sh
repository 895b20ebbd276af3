#!/usr/bin/env bash
# Same depth words at every lane count

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
build=build/lanes
passed=0
failed=0

# Build and run the shift128 case at each lane count. The expected words do
# not depend on LANES, so three passes mean three identical outputs.
for lanes in 2 3 4; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  echo "lanes $lanes: building in $dir"
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
      +define+SME_LANES=$lanes -f tb/sme_tb.f --top-module sme_tb -Mdir "$dir/obj" \
      > "$dir/build.log" 2>&1; then
    echo "lanes $lanes: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$dir/obj/Vsme_tb" +test=shift128 +period_ns=6.451 > "$dir/run.log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' "$dir/run.log" | sed -e 's/[[:space:]]*$//' | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/run.log"; then
    echo "lanes $lanes: shift128 passed"
    passed=$((passed + 1))
  else
    echo "lanes $lanes: shift128 failed (exit $status), see $dir/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
