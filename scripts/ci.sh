#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run the bench, design rules, coverage and mutants on the RTL
step function signoff run signoff/lpm.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Run the bench again with the bucket memories' capture gate check
step gates make bench-size

# Check the interface's bound on the time to a status, and that the check fails one cycle below it
step status-bound make status-bound

# Run the flow through global placement and scan stitching, with its gate
step flow make ci-flow

# Check the stitched netlist against the RTL
step equiv make equiv

# Check the constraints and taps of the placed design
step early signoff run signoff/lpm.toml --early build/pnr/5_stitch.def --out build/signoff-early

# Check the floorplan and scan targets of the placed design
step floorplan make check-floorplan

# Run the bench, coverage and mutants of the derivative lpm36 at 36 prefixes
step function-lpm36 signoff run signoff/lpm36.toml --only lock,design,bench,coverage,mutants \
    --out build/lpm36/signoff-function

# Run lpm36's bench again with the capture gate check
step gates-lpm36 make bench-size LEVEL=lpm36

# Check the bound on the time to a status at 36 prefixes
step status-bound-lpm36 make LEVEL=lpm36 status-bound

# Run the derivative lpm36 through global placement, equivalence, the early
# sign-off checks and the floorplan check
step flow-lpm36 make LEVEL=lpm36 ci-flow
step equiv-lpm36 make LEVEL=lpm36 equiv
step early-lpm36 signoff run signoff/lpm36.toml --early build/lpm36/pnr/5_stitch.def --out build/lpm36/signoff-early
step floorplan-lpm36 make LEVEL=lpm36 check-floorplan

# Route a small top around each block's committed abstract
step trial make top-trial
step trial-lpm36 make LEVEL=lpm36 top-trial

# Report the totals
for name in "${missed[@]+"${missed[@]}"}"; do
    echo "ci: missed $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
