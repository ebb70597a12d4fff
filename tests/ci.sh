#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# Signoff groups run in the background while the plane is placed
start_background() {
    local name=$1
    shift
    ( "$@" > build/ci/$name.log 2>&1; echo $? > build/ci/$name.status ) &
}

finish_background() {
    local name=$1
    wait "$2"
    local status
    status=$(cat build/ci/$name.status 2>/dev/null || echo 1)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name, last lines of build/ci/$name.log:"
        tail -25 build/ci/$name.log | sed 's/^/      /'
    fi
}

# FUNCTION
start_background signoff-compositor signoff run signoff/compositor.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-compositor -j 4
top_job=$!
start_background signoff-plane signoff run signoff/plane.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-plane -j 4
plane_job=$!

run_step model-test make --no-print-directory model-test
run_step cases-check make --no-print-directory cases-check
run_step unit-test make --no-print-directory unit-test SIGNOFF_CORES=2
run_step reset-check make --no-print-directory reset-check
run_step sram-pins-check make --no-print-directory sram-pins-check
run_step antenna-cases make --no-print-directory antenna-cases
run_step stage-order make --no-print-directory stage-order

# LAYOUT THROUGH PLACEMENT
run_step plane-place make --no-print-directory plane-ci
run_step plane-early make --no-print-directory plane-early
run_step compositor-early make --no-print-directory compositor-early

finish_background signoff-compositor $top_job
finish_background signoff-plane $plane_job

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
