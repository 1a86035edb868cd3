#!/usr/bin/env bash
# The partition utilization figure comes from the floorplan check. It must fail when the
# core is 9 um lower than the placed partition's, and when the DEF is missing:
# test_check_utilization.sh [PLACED_DEF]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/mts_part/placed.def}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef"
work=$root/build/checks/test_utilization
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 config=$4 file=$5
    local output code
    output=$(python3 "$root/scripts/check_floorplan.py" "$config" "$file" $lefs)
    code=$?
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output" && [[ $(tail -1 <<<"$output") == FAIL ]]; then
        echo "ok   $name"
        grep -- "$message" <<<"$output" | head -2 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -4 <<<"$output"
        failed=$((failed + 1))
    fi
}

# The same cells over a core 9 um lower: about 1,670 um2 less placeable area
cp -r "$root/flow/mts_part" "$work/low_core"
awk '$2 == "CORE_AREA" { $7 = $7 - 9 } { print }' "$root/flow/mts_part/outline.mk" > "$work/low_core/outline.mk"
expect "core 9 um lower" 1 "utilization .* is over" "$work/low_core" "$def"

expect "missing DEF" 2 "cannot run" "$root/flow/mts_part" "$work/none.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
