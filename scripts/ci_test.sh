#!/usr/bin/env bash
# Landing test: the RTL checks of sign-off with coverage, the flow through placement, the early
# sign-off on the placed database and the floorplan check. Prints one line per step
# and a closing count; exits non-zero when any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes here when its verdict is PARTIAL or PASS: any failed check
# that is not on the pending list makes it FAIL.
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL)"' _ "$@"
}

signoff_step function signoff/tmob.toml -j "$cores" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step place make --no-print-directory place NUM_CORES="$cores"
signoff_step early signoff/tmob.toml -j "$cores" --early build/tmob/3_place.odb
step check_floorplan make --no-print-directory check-floorplan
step check_floorplan_selftest make --no-print-directory check-floorplan-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
