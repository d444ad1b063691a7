#!/bin/bash
# ============================================================================
# ci_steps.sh
# Runs the landing checks and counts the results
# ============================================================================

set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=""

run_step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 40 "build/ci/$name.log"
        echo "=== $name: FAIL"
    fi
}

for step in "$@"; do
    run_step "${step%%=*}" bash -c "${step#*=}"
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
