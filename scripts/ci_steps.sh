#!/bin/bash
# ============================================================================
# ci_steps.sh
# Runs named check steps and counts the results
# ============================================================================

set -uo pipefail

label="${STEPS_LABEL:-ci}"
log_dir="${STEPS_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

run_step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "$log_dir/$name.log"
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 40 "$log_dir/$name.log"
        echo "=== $name: FAIL"
    fi
}

for step in "$@"; do
    run_step "${step%%=*}" bash -c "${step#*=}"
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
