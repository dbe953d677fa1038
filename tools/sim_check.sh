#!/usr/bin/env bash
# judge one bench log: the last line of the bench's own output is BENCH PASS
set -u
log="$1"
status="${2:-0}"

if [ ! -s "$log" ]; then
  echo "FAIL $log: empty or missing log"
  exit 1
fi
if [ "$status" != "0" ]; then
  echo "FAIL $log: simulator exit status $status"
  exit 1
fi
if grep -q -E 'BENCH FAIL|^%Error|Assertion failed|^ERROR|\$error' "$log"; then
  echo "FAIL $log: $(grep -m1 -E 'BENCH FAIL|^%Error|Assertion failed|^ERROR|\$error' "$log")"
  exit 1
fi
last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL $log: last line is '$last'"
  exit 1
fi
echo "PASS $log $(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
