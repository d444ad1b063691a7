#!/bin/bash
# ============================================================================
# ci_steps.sh
# Runs named check steps and counts the results
# ============================================================================

set -uo pipefail

label="${STEPS_LABEL:-ci}"
log_dir="${STEPS_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"
printer="$log_dir/.print"

# Lanes print whole blocks under a lock, so that their lines do not mix
say() {
    flock "$printer" cat
}

run_step() {
    local name="$1"
    shift
    local log="$log_dir/$name.log"
    local start
    start=$(date +%s)
    echo "=== $name: $*" | say
    if "$@" >"$log" 2>&1; then
        echo pass >"$log_dir/$name.result"
        { echo "--- $name: $log"; tail -n 3 "$log"; echo "=== $name: pass, $(($(date +%s) - start)) s"; } | say
    else
        echo FAIL >"$log_dir/$name.result"
        { echo "--- $name: $log"; tail -n 40 "$log"; echo "=== $name: FAIL, $(($(date +%s) - start)) s"; } | say
    fi
}

run_lane() {
    local step
    for step in "$@"; do
        run_step "${step%%=*}" bash -c "${step#*=}"
    done
}

# Stages and lanes
#
# Each argument is a step, NAME=COMMAND. An argument "::" starts another
# lane and "--" another stage. The lanes of a stage run side by side, each
# in its own order, and the next stage starts when all of them have ended.
# A step runs even when an earlier one has failed.
#
# Each lane runs in a process group of its own, which an interrupt of this
# script stops. Background jobs of a script without job control would
# ignore Ctrl-C and run on.
set -m
names=()
lane=()
lanes=()

stop() {
    local group
    for group in "${lanes[@]}"; do
        kill -TERM -- "-$group" 2>/dev/null
    done
    wait
    echo "$label: stopped"
    exit "$1"
}
trap 'stop 130' INT
trap 'stop 143' TERM

for argument in "$@" --; do
    case "$argument" in
        ::|--)
            if [ ${#lane[@]} -gt 0 ]; then
                run_lane "${lane[@]}" </dev/null &
                lanes+=($!)
            fi
            lane=()
            if [ "$argument" = -- ]; then
                wait
                lanes=()
            fi
            ;;
        *)
            names+=("${argument%%=*}")
            rm -f "$log_dir/${argument%%=*}.result"
            lane+=("$argument")
            ;;
    esac
done

# Results
passed=0
failed=0
failures=""
for name in "${names[@]}"; do
    if [ "$(cat "$log_dir/$name.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
