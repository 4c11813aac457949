#!/usr/bin/env bash
# Rebuild and sign off both levels

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
export BUILD
LOG_DIR=$BUILD/signoff_run
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.verdict "$BUILD/targets/targets.log"
CORES=${SIGNOFF_CORES:-4}
MAKE_COMMAND=${SIGNOFF_MAKE:-make}

# Cores of the whole-die DRC, which runs beside the top's sign-off
# Sign-off's jobs are not pinned. The DRC's tiles are pinned to the cores after the first SIGNOFF_CORES, so
# that it never takes more than DRC_JOBS cores of its own.
DRC_JOBS=${DRC_JOBS:-6}
DRC_FIRST_CORE=${DRC_FIRST_CORE:-$CORES}

# Layout targets of each level, to GDS and hand-off views
# The top's own views come in a step of their own, timed on the flow's extraction of the final route.
BANK_BUILD="bank-route bank-gds bank-handoff"
TOP_BUILD="top-route top-gds"

usage() {
    echo "usage: scripts/signoff.sh [--clean] [--steps NAME,NAME...]"
    echo "steps: tools bank_build top_build top_handoff handoff bank_signoff top_signoff top_drc_whole flat_timing targets bank_scan_shift top_scan_shift scan_probe xcheck"
}

clean=0
chosen=""
while [ $# -gt 0 ]; do
    case $1 in
        --clean) clean=1 ;;
        --steps) chosen=$2; shift ;;
        *) usage; exit 2 ;;
    esac
    shift
done

names=()
results=()
seconds=()
failed=0
started=$(date +%s)

# Run one step, keep its log and record its result
# A step whose input failed or was left out is not run, and counts as failed.
step() {
    local name=$1 needs=$2
    shift 2
    if [ -n "$chosen" ] && [[ ",$chosen," != *",$name,"* ]]; then
        return
    fi
    local log=$LOG_DIR/$name.log
    local begin status need
    begin=$(date +%s)
    printf '\nsignoff.sh: %s started at %d s: %s\n' "$name" $((begin - started)) "$*"
    status=0
    for need in $needs; do
        if [ -z "$chosen" ] && [ "$(result_of "$need")" != pass ]; then
            echo "signoff.sh: $name not run, because $need did not pass" | tee "$log"
            status=1
        fi
    done
    if [ "$status" -eq 0 ]; then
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
    printf 'signoff.sh: %s %s after %d s\n' "$name" "${results[-1]}" "${seconds[-1]}"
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

# Start a step in the background, and take its result in with finish
# Its needs are judged when it starts, and its status is left in a file for finish to read.
start() {
    local name=$1 needs=$2
    shift 2
    if [ -n "$chosen" ] && [[ ",$chosen," != *",$name,"* ]]; then
        return
    fi
    local log=$LOG_DIR/$name.log need blocked=0
    rm -f "$LOG_DIR/$name.status"
    printf '\nsignoff.sh: %s started at %d s in the background: %s\n' "$name" $(($(date +%s) - started)) "$*"
    for need in $needs; do
        if [ -z "$chosen" ] && [ "$(result_of "$need")" != pass ]; then
            echo "signoff.sh: $name not run, because $need did not pass" | tee "$log"
            blocked=1
        fi
    done
    echo "$(date +%s)" > "$LOG_DIR/$name.begin"
    if [ "$blocked" -eq 1 ]; then
        echo 1 > "$LOG_DIR/$name.status"
        return
    fi
    ( "$@" > "$log" 2>&1; echo $? > "$LOG_DIR/$name.status" ) &
    pids[$name]=$!
}

finish() {
    local name=$1 status begin
    if [ -n "$chosen" ] && [[ ",$chosen," != *",$name,"* ]]; then
        return
    fi
    [ -n "${pids[$name]:-}" ] && wait "${pids[$name]}"
    cat "$LOG_DIR/$name.log" 2>/dev/null | grep -E '^(SIGNOFF|signoff.sh)' || true
    status=$(cat "$LOG_DIR/$name.status" 2>/dev/null || echo 1)
    begin=$(cat "$LOG_DIR/$name.begin")
    names+=("$name")
    seconds+=($(($(date +%s) - begin)))
    if [ "$status" -eq 0 ]; then
        results+=(pass)
    else
        results+=(FAIL)
        failed=$((failed + 1))
    fi
    printf 'signoff.sh: %s %s after %d s\n' "$name" "${results[-1]}" "${seconds[-1]}"
}
declare -A pids

# Check that every tool is on the path
check_tools() {
    local tool missing=0
    $MAKE_COMMAND tools-check || missing=1
    for tool in signoff openroad python3; do
        if ! command -v "$tool" > /dev/null; then
            echo "signoff.sh: $tool is missing"
            missing=1
        fi
    done
    return $missing
}

# Run one level's sign-off whole, and record its figures in runs/signoff.csv
# Only SIGNOFF PASS passes here. OPEN exits 0 from the command but leaves the level not signed off.
level_signoff() {
    local config=$1
    local log=$LOG_DIR/$(basename "$config" .toml).verdict
    signoff run -j "$CORES" --record "$config" | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    echo "signoff.sh: $config: ${verdict:-no verdict}"
    # The verdict line goes on after the word PASS with the level's name and counts.
    [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS" || "$verdict" == "SIGNOFF PASS "* ]]
}

# Run the whole-die DRC on the top's GDS, then judge it once the top's sign-off has ended
# The judgement takes the rules of the markers of this run's own top sign-off (drc/violations.txt), and
# sign-off writes them only as it ends, since it empties its folder when it starts. So the tiles run first
# without a verdict, and are judged with DRC_RESUME=1 after top_signoff. Without top_signoff among the steps
# chosen, they are judged against the markers that an earlier top sign-off left.
top_drc_whole() {
    local drc="DRC_JOBS=$DRC_JOBS DRC_FIRST_CORE=$DRC_FIRST_CORE" status
    if [ $((DRC_FIRST_CORE + DRC_JOBS)) -gt "$(nproc)" ]; then
        echo "signoff.sh: top_drc_whole needs cores $DRC_FIRST_CORE to $((DRC_FIRST_CORE + DRC_JOBS - 1)), and this machine has $(nproc)"
        return 1
    fi
    $MAKE_COMMAND drc-whole $drc DRC_RECORD_ONLY=1 || return 1
    if [ -z "$chosen" ] || [[ ",$chosen," == *",top_signoff,"* ]]; then
        echo "signoff.sh: top_drc_whole tiles done, waiting for top_signoff to judge them"
        while [ ! -f "$LOG_DIR/top_signoff.status" ]; do
            sleep 30
        done
        if [ "$(cat "$LOG_DIR/top_signoff.status")" != 0 ]; then
            echo "signoff.sh: top_drc_whole not judged, because top_signoff did not pass"
            return 1
        fi
    else
        echo "signoff.sh: top_signoff is not among the steps, so top_drc_whole is judged against the markers an earlier top sign-off left"
    fi
    $MAKE_COMMAND drc-whole $drc DRC_RESUME=1
    status=$?
    echo "signoff.sh: top_drc_whole: $(grep -E '^drc_whole: [0-9]+ tiles' "$BUILD/targets/drc_whole/drc_whole.log" | tail -1)"
    return $status
}

# Start from nothing when asked
# make clean removes both levels' databases and sign-off folders in this build tree.
if [ "$clean" -eq 1 ]; then
    $MAKE_COMMAND clean
fi

# Build and judge
# The bank is judged while the top is built, and the top's shorter steps and its whole-die DRC run during its
# sign-off. The top's sign-off starts only after the bank's has finished, since it reads the bank's run. The
# flat timing and the targets read what both sign-off runs leave, so they come last, and the whole-die DRC,
# the longest step, is taken in at the end.
step tools "" check_tools
step bank_build tools $MAKE_COMMAND $BANK_BUILD
start bank_signoff bank_build level_signoff signoff/lfc_bank.toml
step top_build bank_build $MAKE_COMMAND $TOP_BUILD
finish bank_signoff
start top_signoff top_build level_signoff signoff/lfc_top.toml
start top_drc_whole top_build top_drc_whole
step top_handoff top_build $MAKE_COMMAND top-handoff
step bank_scan_shift bank_build $MAKE_COMMAND bank-scan-shift
step top_scan_shift top_build $MAKE_COMMAND top-scan-shift
step scan_probe top_scan_shift $MAKE_COMMAND scan-probe
step xcheck tools $MAKE_COMMAND xcheck
finish top_signoff
step handoff "bank_signoff top_handoff" $MAKE_COMMAND handoff
step flat_timing "bank_build top_build" $MAKE_COMMAND -k flat-timing
step targets "bank_build top_build" $MAKE_COMMAND targets
finish top_drc_whole

# Summarize
echo
printf 'signoff.sh: %-16s %-6s %8s\n' step result seconds
for i in "${!names[@]}"; do
    printf 'signoff.sh: %-16s %-6s %8d\n' "${names[$i]}" "${results[$i]}" "${seconds[$i]}"
done
for verdict in "$LOG_DIR"/*.verdict; do
    [ -f "$verdict" ] && printf 'signoff.sh: %s %s\n' "$(basename "$verdict" .verdict)" "$(grep -E '^SIGNOFF ' "$verdict" | tail -1)"
done
if [ -f "$BUILD/targets/targets.log" ]; then
    grep -E '^TARGET .* FAIL' "$BUILD/targets/targets.log" | sed 's/^/signoff.sh: /'
fi
printf 'signoff.sh: all steps took %d s, %d passed, %d failed\n' $(($(date +%s) - started)) $((${#names[@]} - failed)) "$failed"
if [ -n "$chosen" ]; then
    echo "signoff.sh: only the steps $chosen were run, so this is no sign-off"
    exit 1
fi
[ "$failed" -eq 0 ] && echo "signoff.sh: PASS" && exit 0
echo "signoff.sh: FAIL"
exit 1
