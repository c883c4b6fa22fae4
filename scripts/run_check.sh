#!/bin/bash
set -u

expect=$1
log=$2
seconds=$3
text=$4
shift 4

mkdir -p "$(dirname "$log")"
timeout "$seconds" bash -c "$*" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|FAIL|note|chain [0-9]+: [0-9]+ flops|rank |[0-9]+ |mode |corner |latest|earliest)|PASS$' "$log" | grep -v '^FAIL$'

# VERDICT
# A pass needs exit status 0 and the check's own pass line. An expected
# failure needs status 1 and the named reason, so that a crash, a time-out or
# a missing input never counts as the failure that the test case plants.
if [ $status -eq 124 ]; then
    echo "FAIL: time-out after $seconds s, see $log"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q -- "$text" "$log"; then
        echo "FAIL: exit status $status, see $log"
        exit 1
    fi
    echo "$text"
else
    if [ $status -ne 1 ] || ! grep -q -- "$text" "$log"; then
        echo "FAIL: expected exit status 1 and '$text', got status $status, see $log"
        exit 1
    fi
    echo "failed as expected: $text"
fi
