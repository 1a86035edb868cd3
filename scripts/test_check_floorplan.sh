#!/usr/bin/env bash
# The floorplan check must pass the placed partition and fail each damaged copy of it.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/mts_part/placed.def}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 file=$4
    local output
    set +e
    output=$(python3 "$root/scripts/check_floorplan.py" "$root/flow/mts_part" "$file" $lefs)
    local code=$?
    set -e
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        echo "$output" | tail -5
        failed=$((failed + 1))
    fi
}

expect "placed partition" 0 "floorplan check: passed" "$def"

# SRAM 0 turned to R0
sed -E '0,/fakeram_256x128 \+ (FIXED|FIRM) \( ([0-9]+) ([0-9]+) \) FN/s//fakeram_256x128 + \1 ( \2 \3 ) N/' "$def" > "$work/orient.def"
expect "SRAM orientation" 1 "SRAM 0 .* expected FN" "$work/orient.def"

# A sample pin moved to the north edge
top=$(grep -oP 'DIEAREA \( 0 0 \) \( \d+ \K\d+' "$def")
awk -v top="$top" '/^    - smp_valid /{moving=1} moving && /PLACED|FIXED/{sub(/\( [0-9]+ [0-9]+ \)/, "( 50000 " top " )"); moving=0} {print}' "$def" > "$work/pin.def"
expect "sample pin side" 1 "sample pin smp_valid is not on the south edge" "$work/pin.def"

# A flop taken out of its chain
awk '!done && / SI \)/ && /^    - /{sub(/\( [^()]+ SI \) /, ""); done=1} {print}' "$def" > "$work/chain.def"
expect "broken chain" 1 "chain scan_in" "$work/chain.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
