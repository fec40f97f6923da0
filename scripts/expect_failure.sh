#!/bin/sh
name=$1
log=$2
pattern=$3
shift 3
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "check-faults: FAIL $name passed on its bad input ($log)"
  exit 1
fi
if ! grep -Eq -- "$pattern" "$log"; then
  echo "check-faults: FAIL $name failed, but not with /$pattern/ ($log):"
  tail -n 5 "$log"
  exit 1
fi
echo "check-faults: PASS $name fails on its bad input: $(grep -Em1 -- "$pattern" "$log" | cut -c1-160)"
