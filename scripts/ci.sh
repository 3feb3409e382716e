#!/usr/bin/env bash
# Continuous-integration steps; prints one line per step and the totals.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# Tools the steps need
for command in make python3 signoff verilator openroad klayout sby; do
    command -v "$command" > /dev/null || { echo "FAIL  $command is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# Specification model
step model python3 -m unittest discover -s model -v

# dpp: bench, coverage, mutants and the faults of the unseen flag on the RTL
step function signoff run signoff/dpp.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci-function

# dpp1088: bench, coverage, mutants and the faults of the tail logic on the RTL
step function-1088 signoff run signoff/dpp1088.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci-function-1088

# dpp: equal to release 2.2's RTL
step equiv-release make equiv-release

# dpp: reset of every gated register with a synchronous reset
step gated-reset make gated-reset DESIGN=dpp

# Each SRAM access inside its clock enable, proved on the rotation buffer and the vertical filter
step prove-enables make prove-enables

# Mutant 108 of the sequencer equal to the design at every port, and the same miter failing on a mutant
# that reaches the ports
step prove-mutant108 bash -c 'make prove-mutant108 && make prove-mutant108 MUTANT108_TASK=control'

# dpp1088: synthesis through global placement, with the floorplan and scan check
step flow make ci-flow DESIGN=dpp1088

# dpp1088: spare islands of the placed layout, their check seen to fail with one spare removed, and their
# report seen to refuse broken copies
step spares bash -c 'make spare-check-test DESIGN=dpp1088 && make spare-report DESIGN=dpp1088 DEF=build/dpp1088/flow/placed.def && make spare-report-broken DESIGN=dpp1088 DEF=build/dpp1088/flow/placed.def'

# dpp1088: placed netlist against the RTL
step equivalence make equiv DESIGN=dpp1088

# dpp1088: constraints and taps on the placed layout
step early signoff run signoff/dpp1088.toml --early build/dpp1088/flow/placed.def --out build/signoff/ci-early

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
