#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/../.."

threads="${NUM_THREADS:-8}"

# Give the top the tile's views from its placed database, because CI stops
# before routing
export TILE_VIEW_SOURCE=3_place
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Run a signoff check and require its verdict line
signoff_step() {
    local name="$1"
    shift
    step "$name" bash -c "signoff run -j $threads $* | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'"
}

# Sign-off of the sources at both levels
signoff_step lock-design-bench-coverage-mutants-top signoff/rsu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
signoff_step lock-design-bench-tile signoff/rsu_tile.toml --only lock,design,bench --out build/ci/signoff_tile

# Flow through placement, and the floorplan and scan targets
step synthesis make synth NUM_THREADS="$threads"
step place make build/rsu_tile/3_place.odb build/rsu_top/3_place.odb NUM_THREADS="$threads"
step floorplan-check make floorplan-check NUM_THREADS="$threads"
step floorplan-check-fault make floorplan-check-fault

# Constraints and taps before routing, at every level
signoff_step early-tile signoff/rsu_tile.toml --early build/rsu_tile/3_place.odb --out build/ci/signoff_early_tile
signoff_step early-top signoff/rsu_top.toml --early build/rsu_top/3_place.odb --out build/ci/signoff_early_top

# Own checks that need no layout
step xcheck make xcheck
step assertions make assertions
step checker-codes make checker-codes
step checker-codes-idle make checker-codes-idle
step scan-shift make scan-shift NUM_THREADS="$threads"

echo
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
