#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
export BUILD
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"
CORES=4

# Sign-off checks of the top at every landing
# Coverage runs from RTL freeze on.
TOP_CHECKS=lock,design,bench,coverage,mutants
BANK_CHECKS=lock,design,bench

names=()
results=()
seconds=()
failed=0
started=$(date +%s)

# Run one step, keep its log and record its result
# A step whose input step failed is not run and counts as failed.
step() {
    local name=$1 needs=$2
    shift 2
    local log=$LOG_DIR/$name.log
    local begin status
    begin=$(date +%s)
    printf '\nci: %s started at %s s: %s\n' "$name" $((begin - started)) "$*"
    if [ -n "$needs" ] && [ "$(result_of "$needs")" != pass ]; then
        echo "ci: $name not run, because $needs did not pass" | tee "$log"
        status=1
    else
        "$@" 2>&1 | tee "$log"
        status=${PIPESTATUS[0]}
    fi
    names+=("$name")
    seconds+=($(($(date +%s) - begin)))
    if [ "$status" -eq 0 ]; then
        results+=(pass)
    else
        results+=(FAIL)
        failed=$((failed + 1))
    fi
    printf 'ci: %s %s after %d s\n' "$name" "${results[-1]}" "${seconds[-1]}"
}

result_of() {
    local i
    for i in "${!names[@]}"; do
        if [ "${names[$i]}" = "$1" ]; then
            echo "${results[$i]}"
            return
        fi
    done
    echo missing
}

# Check that every tool is on the path
check_tools() {
    local tool missing=0
    make tools-check || missing=1
    for tool in signoff openroad verilator python3; do
        if command -v "$tool" > /dev/null; then
            echo "ci: $tool is $(command -v "$tool")"
        else
            echo "ci: $tool is missing"
            missing=1
        fi
    done
    return $missing
}

# Run the bank's function checks on its own design file only
# A bank configuration that points at the top's design file would run the top's bench a second time.
bank_function() {
    local design top
    design=$(sed -nE 's/^design *= *"([^"]+)".*/\1/p' signoff/lfc_bank.toml)
    if [ -z "$design" ] || [ ! -f "$design" ]; then
        echo "ci: signoff/lfc_bank.toml names no design file that exists ('$design')"
        return 1
    fi
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || return 1
    if [ "$top" != lfc_bank ]; then
        echo "ci: $design has top $top, so the bank has no bench of its own; only its lock is checked"
        signoff run -j "$CORES" signoff/lfc_bank.toml --only lock --out "$BUILD/signoff/ci_bank_function"
        return
    fi
    signoff run -j "$CORES" signoff/lfc_bank.toml --only "$BANK_CHECKS" --out "$BUILD/signoff/ci_bank_function"
}

# Synthesize the top and judge its constraints early
# The top's placement reads the routed bank's abstract, which CI does not build, so CI judges the
# top's synthesized netlist. The top's chains are shifted by make signoff, on the top's final database.
top_early() {
    signoff run -j "$CORES" signoff/lfc_top.toml --early "$BUILD/lfc_top/synth.v" --out "$BUILD/signoff/ci_top_early"
}

step tools "" check_tools
step top_function tools signoff run -j "$CORES" signoff/lfc_top.toml --only "$TOP_CHECKS" --out "$BUILD/signoff/ci_top_function"
step bank_function tools bank_function
step xcheck tools make xcheck
# The bank is laid out to its ECO round, so that the chains of its final database are shifted.
step bank_flow tools make bank-place bank-eco
step bank_placed_check bank_flow make bank-placed-check
step bank_floorplan bank_flow make bank-check
step bank_equivalence bank_flow make bank-equivalence
step bank_scan_shift bank_flow make bank-scan-shift
step bank_early bank_flow signoff run -j "$CORES" signoff/lfc_bank.toml --early "$BUILD/lfc_bank/placed.def" --out "$BUILD/signoff/ci_bank_early"
step top_synthesis tools make top-synth
step top_early top_synthesis top_early

# Summarize
echo
printf 'ci: %-20s %-6s %8s\n' step result seconds
for i in "${!names[@]}"; do
    printf 'ci: %-20s %-6s %8d\n' "${names[$i]}" "${results[$i]}" "${seconds[$i]}"
done
printf 'ci: all steps took %d s\n' $(($(date +%s) - started))
printf 'ci: %d passed, %d failed\n' $((${#names[@]} - failed)) "$failed"
[ "$failed" -eq 0 ]
