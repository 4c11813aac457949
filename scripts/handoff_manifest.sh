#!/usr/bin/env bash
# Hand-off manifest

set -euo pipefail

fail() {
    echo "handoff: manifest not written: $*" >&2
    exit 1
}

# Commits whose tracked files match every checksum that the stages of a level recorded
# The stages hash their scripts and constraints, so the oldest commit of the matching run that ends at the
# newest match is the one whose flow made the database. It is given with that newest match.
layout_commit() {
    local dir=$1 last=$2
    shift 2
    local stage pairs="" candidate newest="" oldest=""
    for stage in "$@"; do
        [ -f "$dir/$stage.sum" ] || fail "no checksum record $dir/$stage.sum"
        pairs+=$(awk 'NF == 2 && $2 != "-"' "$dir/$stage.sum")$'\n'
        [ "$stage" = "$last" ] && break
    done
    pairs=$(echo "$pairs" | sort -u | while read -r hash path; do
        if [ -n "$path" ] && git ls-files --error-unmatch "$path" > /dev/null 2>&1; then echo "$hash $path"; fi
    done)
    [ -n "$pairs" ] || fail "the checksum records in $dir name no tracked file"
    for candidate in $(git rev-list --max-count=300 HEAD); do
        if echo "$pairs" | while read -r hash path; do
                [ "$(git show "$candidate:$path" 2> /dev/null | sha256sum | cut -d' ' -f1)" = "$hash" ] || exit 1
            done; then
            [ -n "$newest" ] || newest=$(git rev-parse --short "$candidate")
            oldest=$(git rev-parse --short "$candidate")
        elif [ -n "$newest" ]; then
            break
        fi
    done
    if [ -n "$newest" ] && [ "$newest" = "$oldest" ]; then
        echo "$oldest"
    elif [ -n "$newest" ]; then
        echo "$oldest (the same scripts up to $newest)"
    elif echo "$pairs" | while read -r hash path; do
            [ "$(sha256sum < "$path" | cut -d' ' -f1)" = "$hash" ] || exit 1
        done; then
        echo "uncommitted changes to $(git rev-parse --short HEAD)"
    else
        echo "no commit of the last 300"
    fi
}

# Last commit that changed a step's script, and whether the file was written after it
script_commit() {
    local script=$1 file=$2 line hash time
    [ -f "$script" ] || fail "no $script"
    line=$(git log -1 --format='%h %ct' -- "$script")
    if [ -z "$line" ]; then
        echo "$script not yet committed"
        return
    fi
    read -r hash time <<< "$line"
    if ! git diff --quiet HEAD -- "$script"; then
        echo "$hash with uncommitted changes to $script"
    elif [ "$(stat -c %Y "$file")" -lt "$time" ]; then
        echo "written before $hash changed $script"
    else
        echo "$hash"
    fi
}

# Compare two DEFs outside their GROUPS section, whose members sign-off's export may write in another order
same_layout() {
    cmp -s <(sed '/^GROUPS /,/^END GROUPS/d' "$1") <(sed '/^GROUPS /,/^END GROUPS/d' "$2")
}

# Parasitics that a view was timed on
# Every view of a level must be timed on the extraction of that level's last stage.
view_parasitics() {
    local log=$1 expected=$2 spef
    [ -f "$log" ] || fail "no view log $log"
    grep -q '^views: wrote' "$log" || fail "$log does not show the view written"
    spef=$(sed -n 's/^views: timed on //p' "$log" | tail -1)
    [ "$spef" = "$expected" ] || fail "$log shows the view timed on '${spef:-no parasitics}', not on $expected"
    echo "$spef"
}

top_stages=(floorplan power placed htree cts route eco)
bank_stages=(floorplan power placed cts route eco)
top_commit=$(layout_commit "$TOP_DIR" "$TOP_LAST" "${top_stages[@]}")
bank_commit=$(layout_commit "$BANK_DIR" "$BANK_LAST" "${bank_stages[@]}")
for tag in ss tt ff; do
    top_basis=$(view_parasitics "$TOP_DIR/views/${TOP}_$tag.log" "$TOP_DIR/$TOP_LAST.spef")
    bank_basis=$(view_parasitics "$BANK_DIR/views/${BANK}_$tag.log" "$BANK_DIR/$BANK_LAST.spef")
done
estimate="estimate: rests on the register files' typical-only Liberty"

echo "KALEMIE-LFC hand-off views"
echo
echo "Written by make handoff at commit $(git rev-parse --short HEAD) on $(date -u '+%Y-%m-%d %H:%M') UTC."
if ! git diff --quiet HEAD; then
    echo "The checkout had uncommitted changes to: $(git diff --name-only HEAD | tr '\n' ' ')"
fi
echo
echo "$TOP database: $TOP_DIR/$TOP_LAST.odb, made by the layout stages floorplan to $TOP_LAST of commit $top_commit."
echo "$BANK database: $BANK_DIR/$BANK_LAST.odb, made by the layout stages floorplan to $BANK_LAST of commit $bank_commit."
echo "A database's commit is the oldest of the run of commits, ending at the newest match, whose scripts and"
echo "constraints match the checksums that its stages recorded. Each file below is made from its level's database"
echo "by the step named, and its commit is the last one that changed that step's script."
echo
echo "The top's Liberty views were timed on $top_basis, which is also the top's SPEF, and the bank's on"
echo "$bank_basis. Both are the flow's extraction with the kit's rules. The bank's SPEF is sign-off's extraction"
echo "in $BANK_SPEF_DIR, of the same layout."
echo "Timing marked estimate rests on the register files' typical-only Liberty."
echo
row() {
    printf '%-20s %-44s %-34s %s\n' "$@"
}
row File "Made by" Commit Timing
row "$TOP.gds" "GDS merge of final.def with the bank's GDS" "$(script_commit flow/$TOP/stream.py "$HANDOFF_DIR/$TOP.gds")" "none"
row "$TOP.lef" "abstract of $TOP_LAST.odb" "$(script_commit flow/abstract.tcl "$HANDOFF_DIR/$TOP.lef")" "none"
row "$TOP.v" "$TOP_LAST stage" "${top_commit%% *}" "none"
for tag in ss tt ff; do
    row "${TOP}_$tag.lib" "view step on $TOP_LAST.odb" "$(script_commit flow/$TOP/views.tcl "$TOP_DIR/views/${TOP}_$tag.lib")" "estimate"
done
for tag in ss tt ff; do
    row "${TOP}_$tag.spef" "view step, the parasitics it timed on" "$(script_commit flow/$TOP/views.tcl "$TOP_DIR/views/${TOP}_$tag.lib")" "none"
done
for mode in func shift; do
    row "${TOP}_$mode.sdc" "constraints/${TOP}_$mode.sdc" "$(script_commit constraints/${TOP}_$mode.sdc "$HANDOFF_DIR/${TOP}_$mode.sdc")" "none"
done
row "$BANK.gds" "GDS merge of final.def" "$(script_commit flow/$BANK/stream.py "$HANDOFF_DIR/$BANK.gds")" "none"
row "$BANK.lef" "abstract of $BANK_LAST.odb" "$(script_commit flow/abstract.tcl "$HANDOFF_DIR/$BANK.lef")" "none"
row "$BANK.v" "$BANK_LAST stage" "${bank_commit%% *}" "none"
for tag in ss tt ff; do
    row "${BANK}_$tag.lib" "view step on $BANK_LAST.odb" "$(script_commit flow/$BANK/views.tcl "$BANK_DIR/views/${BANK}_$tag.lib")" "estimate"
done
for tag in ss tt ff; do
    row "${BANK}_$tag.spef" "sign-off's extraction of final.def" "${bank_commit%% *}" "none"
done
for mode in func shift; do
    row "${BANK}_$mode.sdc" "constraints/${BANK}_$mode.sdc" "$(script_commit constraints/${BANK}_$mode.sdc "$HANDOFF_DIR/${BANK}_$mode.sdc")" "none"
done
row htree_report.txt "H-tree report on the netlists and SPEF above" "$(script_commit scripts/htree_report.tcl "$HANDOFF_DIR/htree_report.txt")" "estimate at the macro clock pins"
