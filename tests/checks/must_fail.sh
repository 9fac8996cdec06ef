#!/bin/bash
# Expected failure of a check

log=$1
text=$2
shift 2

# Run the check, which must exit non-zero and name its fault
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
    echo "must-fail: the check passed, but it had to fail: $*"
    exit 1
fi
if ! grep -qF -- "$text" "$log"; then
    echo "must-fail: exit status $status, but the output lacks '$text'"
    exit 1
fi
echo "must-fail: failed as it must, with '$text'"
