#!/usr/bin/env bash
# Four-state reset check of the RTL

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
RUN_TIMEOUT=900
work=build/checks/four_state

# four-state simulator
. tools/simulators.sh

replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) replacements+=("$2"); shift ;;
    --out) work="$2"; shift ;;
    --test-mode-reset) plusargs+=(+test_mode_reset) ;;
    *) echo "usage: $0 [--replace RTL_FILE=COPY]... [--out DIR] [--test-mode-reset]" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$work"

if ! command -v "${FOUR_STATE[0]}" > /dev/null; then
  echo "${FOUR_STATE[0]} not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# the bench's design files and port rules, the reset bench in place of the testbench
list=$work/reset_tb.f
grep -v '^tb/' tb/sme_tb.f > "$list"
echo tb/sme_port_rules.sv >> "$list"
echo tests/reset_tb.sv >> "$list"
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  if ! grep -qx "$original" "$list" || [ ! -f "$copy" ]; then
    echo "cannot put $copy in place of $original"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sed -i "s|^$original\$|$copy|" "$list"
  echo "using $copy in place of $original"
done

# run
log=$work/reset_tb.log
echo "simulating reset_tb in ${FOUR_STATE[0]}, log in $log"
start=$(date +%s%N)
timeout "$RUN_TIMEOUT" "${FOUR_STATE[@]}" -f "$list" --top reset_tb "${plusargs[@]}" > "$log" 2>&1
status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))
grep -E '^reset |^checking |^test_mode ' "$log"

# one line for each output under test, then the bench's count
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
grep -E '^(PASS|FAIL) ' "$log"
expected=$(sed -n 's/^\([0-9][0-9]*\) checks$/\1/p' "$log" | tail -n 1)
last=$(grep -v -e '^- ' -e "^$FOUR_STATE_PREFIX" "$log" | sed -e 's/[[:space:]]*$//' | grep -v '^$' | tail -n 1)
if [ "$status" -ne 0 ] && [ "$last" != "BENCH FAIL" ]; then
  echo "FAIL simulation: exit status $status"
  grep -m 10 -i -E 'error|fatal' "$log"
  failed=$((failed + 1))
elif [ -z "$expected" ] || [ $((passed + failed)) -ne "$expected" ]; then
  echo "FAIL bench: $((passed + failed)) results for ${expected:-no} checks"
  failed=$((failed + 1))
elif [ "$last" != "BENCH PASS" ] && [ "$failed" -eq 0 ]; then
  echo "FAIL bench: no BENCH PASS at the end"
  failed=$((failed + 1))
fi
printf 'four-state reset check took %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
