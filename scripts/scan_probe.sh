#!/usr/bin/env bash
# Probe of the scan shift check: cut one scan link of each level's final database
# For each level the first scan flop by name loses its scan input. The check passes the probe only when the
# trace of the cut database finds that flop's chain broken, and the shift of the cut netlist against the good
# chain table fails on that chain and on no other.
# usage: scripts/scan_probe.sh DIR BANK_DB BANK_SCAN_DIR TOP_DB TOP_SCAN_DIR

set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 5 ] || { echo "usage: scripts/scan_probe.sh DIR BANK_DB BANK_SCAN_DIR TOP_DB TOP_SCAN_DIR"; exit 2; }
dir=$1
bank_db=$2
bank_scan=$3
top_db=$4
top_scan=$5
rm -rf "$dir"
failed=0

# probe LEVEL DB GOOD_SCAN_DIR
probe() {
    local level=$1 db=$2 good=$3
    local cut_dir=$dir/$level upper flop chain shift_fails
    upper=$(echo "$level" | tr a-z A-Z)
    mkdir -p "$cut_dir"
    if ! make --no-print-directory scan-cut SCAN_CUT_FROM="$db" SCAN_CUT_DIR="$cut_dir" > "$cut_dir/make_cut.log" 2>&1; then
        echo "scan-probe: FAIL $level: the link could not be cut, see $cut_dir/make_cut.log"
        failed=1
        return
    fi
    flop=$(cut -d' ' -f1 "$cut_dir/cut.txt")
    echo "scan-probe: $level: cut $(cat "$cut_dir/cut.txt") in a copy of $db"

    # The trace of the cut database must fail, and find exactly one chain broken
    if make --no-print-directory "$level-scan-trace" "${upper}_SCAN_DB=$cut_dir/cut.odb" \
        "${upper}_SCAN_DIR=$cut_dir/trace" > "$cut_dir/trace_make.log" 2>&1; then
        echo "scan-probe: FAIL $level: the trace of the cut database passed"
        failed=1
    elif [ "$(grep -c 'is broken after' "$cut_dir/trace/trace.log" 2>/dev/null)" != 1 ]; then
        echo "scan-probe: FAIL $level: the trace failed, but not on exactly one broken chain, see $cut_dir/trace/trace.log"
        failed=1
    else
        chain=$(sed -nE 's/^scan: FAIL chain ([0-9]+) is broken after.*/\1/p' "$cut_dir/trace/trace.log")
        echo "scan-probe: $level: trace fails as it must: $(grep '^scan: FAIL chain' "$cut_dir/trace/trace.log")"
    fi

    # The shift of the cut netlist against the good chain table must fail on that flop's chain alone
    mkdir -p "$cut_dir/shift"
    cp "$good/chains.txt" "$cut_dir/shift/chains.txt"
    cp "$cut_dir/netlist.v" "$cut_dir/shift/netlist.v"
    if make --no-print-directory "$level-scan-sim" "${upper}_SCAN_DIR=$cut_dir/shift" \
        > "$cut_dir/shift_make.log" 2>&1; then
        echo "scan-probe: FAIL $level: the shift of the cut netlist passed"
        failed=1
        return
    fi
    shift_fails=$(sed -nE 's/^scan: chain ([0-9]+) of [0-9]+ flops FAILS.*/\1/p' "$cut_dir/shift/shift.log")
    if [ -z "${chain:-}" ] || [ "$shift_fails" != "$chain" ]; then
        echo "scan-probe: FAIL $level: the shift failed on chains '$(echo $shift_fails)', not on the cut chain alone, see $cut_dir/shift/shift.log"
        failed=1
        return
    fi
    echo "scan-probe: $level: shift fails as it must: $(grep 'FAILS' "$cut_dir/shift/shift.log")"
    unset chain
}

probe bank "$bank_db" "$bank_scan"
probe top "$top_db" "$top_scan"
if [ "$failed" -ne 0 ]; then
    echo "scan-probe: FAIL"
    exit 1
fi
echo "scan-probe: PASS, a cut scan link fails the trace and the shift at both levels"
