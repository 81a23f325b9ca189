#!/bin/bash
# =============================================================================
# log_gate.sh : fail a layout stage on constraints that match nothing
# =============================================================================

# Usage: tools/log_gate.sh LOG
# The timer only warns when an SDC query finds no object or an exception is
# left with an empty list. Each of these fails the stage here.

log=$1
if [ ! -s "$log" ]; then
    echo "log_gate: no log $log" >&2
    exit 1
fi
if grep -E "\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)" "$log"; then
    echo "log_gate: constraints in $log match nothing" >&2
    exit 1
fi
