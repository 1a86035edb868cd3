#!/usr/bin/env bash
# The channel check must fail a top whose east partition was moved 11 um further east, and
# a run without the partition's LEF: test_check_channels.sh [TOP_DEF] [PART_LEF]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/troilite_mts/final/troilite_mts.def}
lef=${2:-$root/build/mts_part/signoff_views/mts_part.lef}
work=$root/build/checks/test_channels
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code
    output=$(python3 "$root/scripts/check_channels.py" "$@")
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

[[ -f $def ]] || { echo "FAIL cannot run: missing $def"; echo "0 passed, 1 failed"; exit 1; }

# u_part3 11 um further east, so that even abutting partitions leave too wide a channel
awk '$2 == "u_part3" && $3 == "mts_part" { $7 = $7 + 11000; $0 = "    " $0 } { print }' "$def" > "$work/wide.def"
expect "east partition moved" 1 "u_part2 | u_part3 is [0-9.]* um, over 10 um" "$work/wide.def" "$lef"

expect "no partition LEF" 2 "cannot run: no LEF given for mts_part" "$def" "$root/flow/mts_part/config.mk"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
