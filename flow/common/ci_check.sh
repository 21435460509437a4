#!/usr/bin/env bash
# ============================================================================
# ci_check.sh -- run the placed-level checks for continuous integration
# ============================================================================
set -euo pipefail
export CHECK_LEVEL=$1
export CHECK_ODB=$2
log=build/$1/logs/ci_check.log
mkdir -p "$(dirname "$log")"
if ! openroad -exit -no_init -threads "${NUM_CORES:-8}" flow/common/ci_check.tcl > "$log" 2>&1; then
    grep -E 'CI FAIL|Error|ERROR' "$log" >&2 || tail -n 20 "$log" >&2
    exit 1
fi
grep 'CI CHECK' "$log"
