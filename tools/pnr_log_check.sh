#!/bin/sh
# Fail a layout stage whose constraints named an object that does not exist

log=$1
if grep -E "\[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]" "$log"; then
    echo "constraints name objects that the design lacks: see $log"
    exit 1
fi
