#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=backpressure"
  "+test=left_stall"
  "+test=right_stall"
  "+test=config"
  "+test=reset"
  "+test=edges"
  "+test=shift126"
  "+test=small_drops"
  "+test=shift128"
  "+test=random +seed=7"
)
PERIOD_NS=6.451
THREADS=${THREADS:-2}
RUN_TIMEOUT=300

# four-state simulator
. tools/simulators.sh

simulator=verilator
only=""
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four-state ;;
    --only) only="$2"; shift ;;
    --) shift; extra=("$@"); break ;;
    *) echo "usage: $0 [--four-state] [--only NAME] [-- PLUSARGS...]" >&2; exit 2 ;;
  esac
  shift
done

build=build/tb
logs=$build/logs-$simulator
mkdir -p "$logs"

# build once in Verilator
if [ "$simulator" = verilator ]; then
  if ! command -v verilator > /dev/null; then
    echo "verilator not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "building the testbench in $build/verilator"
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
      -f tb/sme_tb.f --top-module sme_tb -Mdir "$build/verilator" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
elif ! command -v "${FOUR_STATE[0]}" > /dev/null; then
  echo "${FOUR_STATE[0]} not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# last line of a run, less the simulator's own closing report
verdict() {
  grep -v -e '^- ' -e "^$FOUR_STATE_PREFIX" "$1" | sed -e 's/[[:space:]]*$//' | grep -v '^$' | tail -n 1
}

passed=0
failed=0
start_all=$(date +%s%N)
for entry in "${RUNS[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  # shellcheck disable=SC2086
  args=($entry "${extra[@]}" "+period_ns=$PERIOD_NS")
  start=$(date +%s%N)
  if [ "$simulator" = verilator ]; then
    timeout "$RUN_TIMEOUT" "$build/verilator/Vsme_tb" "${args[@]}" > "$log" 2>&1
  else
    timeout "$RUN_TIMEOUT" "${FOUR_STATE[@]}" -f tb/sme_tb.f --top sme_tb "${args[@]}" > "$log" 2>&1
  fi
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))

  # judge the run
  result=PASS
  reason=""
  if [ "$status" -ne 0 ]; then
    result=FAIL; reason="exit status $status"
  elif grep -q 'BENCH FAIL' "$log"; then
    result=FAIL; reason="BENCH FAIL"
  elif grep -q -E '%Error|%Fatal|\$error|[Aa]ssertion failed|Assertion' "$log"; then
    result=FAIL; reason="error message"
  elif [ "$(verdict "$log")" != "BENCH PASS" ]; then
    result=FAIL; reason="no BENCH PASS at the end"
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-4s %-22s %4d.%03d s  %s%s\n' "$result" "$name" $((milliseconds / 1000)) \
    $((milliseconds % 1000)) "$figures" \
    "${reason:+ ($reason)}"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 '^ERROR' "$log" | sed 's/^/     /'
  fi
done
milliseconds=$((($(date +%s%N) - start_all) / 1000000))
printf 'all runs took %d.%03d s in %s, logs in %s\n' $((milliseconds / 1000)) \
  $((milliseconds % 1000)) "$simulator" "$logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
