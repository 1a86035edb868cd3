#!/usr/bin/env bash
# The frozen floorplan check must pass a layout that kept the floorplan and fail each damaged
# copy of it: test_check_frozen_floorplan.sh [FROZEN_DEF LATER_DEF]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
frozen=${1:-$root/build/mts_part/frozen/mts_part_frozen.def}
later=${2:-$root/build/mts_part/final/mts_part.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 file=$4
    local output code start seconds last figures
    start=$EPOCHREALTIME
    output=$(python3 "$root/scripts/check_frozen_floorplan.py" "$frozen" "$file")
    code=$?
    seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN {print end - start}')
    last=$(tail -1 <<<"$output")
    figures=$(grep -c '^FIGURE .* [1-9][0-9]*$' <<<"$output")
    # A damaged copy must fail on its own damage alone
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output" \
        && [[ $last == $([[ $status -eq 0 ]] && echo PASS || echo FAIL) ]] \
        && [[ $status -ne 1 || $figures -eq 1 ]]; then
        printf 'ok   %s (%.1f s)\n' "$name" "$seconds"
        grep -v '^FIGURE .* 0$' <<<"$output" | grep -E -- "$message|^[a-z]+_[a-z_]+: " | head -3 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -6 <<<"$output"
        failed=$((failed + 1))
    fi
}

if [[ ! -f $frozen || ! -f $later ]]; then
    echo "cannot run: missing $frozen or $later"
    echo "0 passed, 1 failed"
    exit 2
fi
site=$(awk '/^ROW /{print $12; exit}' "$later")
in_section='/^(COMPONENTS|PINS|SPECIALNETS) /{section=$1} /^END /{section=""}'
strap='/^ *NEW [^ ]+ [1-9][0-9]* \+ SHAPE STRIPE \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \) *$/'

expect "unchanged layout" 0 "^PASS" "$later"

# One SRAM moved east by one site
awk -v step="$site" "$in_section"'
    section == "COMPONENTS" && !done && /^ *- [^ ]+ fakeram/ {
        match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
        split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
        $0 = substr($0, 1, RSTART - 1) "( " xy[1] + step " " xy[2] " )" substr($0, RSTART + RLENGTH)
        done = 1
    }
    {print}' "$later" > "$work/later.def"
expect "SRAM moved by one site" 1 "FIGURE frozen_macros_moved 1$" "$work/later.def"

# One SRAM mirrored
awk "$in_section"'
    section == "COMPONENTS" && !done && /^ *- [^ ]+ fakeram/ {
        count = split($0, words, " ")
        orient = words[count - 1]
        turned = orient ~ /^F/ ? substr(orient, 2) : "F" orient
        sub(" " orient " ;$", " " turned " ;")
        done = 1
    }
    {print}' "$later" > "$work/later.def"
expect "SRAM orientation" 1 "FIGURE frozen_macros_moved 1$" "$work/later.def"

# One signal pin moved by one site
awk -v step="$site" "$in_section"'
    section == "PINS" && !done && /^ *\+ PLACED \( / {
        $4 = $4 + step
        done = 1
    }
    {print}' "$later" > "$work/later.def"
expect "pin moved" 1 "FIGURE frozen_pins_changed 1$" "$work/later.def"

# A cut strap: one stripe segment of the grid left out
awk "$in_section"'
    section == "SPECIALNETS" && !done && '"$strap"' {done = 1; next}
    {print}' "$later" > "$work/later.def"
expect "strap segment cut" 1 "FIGURE frozen_grid_shapes_missing 1$" "$work/later.def"

# An extra stripe segment next to the first one, 1 um away
awk "$in_section"'
    {print}
    section == "SPECIALNETS" && !done && '"$strap"' {
        if ($9 == $13) {$9 += 1000; $13 += 1000} else {$8 += 1000; $12 += 1000}
        print
        done = 1
    }' "$later" > "$work/later.def"
expect "extra strap segment" 1 "FIGURE frozen_grid_shapes_added 1$" "$work/later.def"

# One tap removed, with the component count kept consistent
awk "$in_section"'
    /^COMPONENTS [0-9]+ ;/ {$2 = $2 - 1}
    section == "COMPONENTS" && !done && /^ *- [^ ]+ [^ ]*[Tt][Aa][Pp]/ {done = 1; next}
    {print}' "$later" > "$work/later.def"
expect "tap removed" 1 "FIGURE frozen_taps_missing 1$" "$work/later.def"

# Inputs it cannot read
expect "missing layout" 2 "cannot run: missing" "$work/absent.def"

awk "$in_section"'
    section == "SPECIALNETS" && !done && '"$strap"' {sub(/\( -?[0-9]+/, "( 12x"); done = 1}
    {print}' "$later" > "$work/later.def"
expect "unreadable grid line" 2 "cannot run: .*cannot read the SPECIALNETS statement" "$work/later.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
