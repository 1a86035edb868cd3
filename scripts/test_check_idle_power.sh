#!/usr/bin/env bash
# The idle power check must fail when the top holds every partition's root clock gate
# open, and when the partition's parasitics are missing. The first case builds and runs
# the gate-level testbench again, which takes about ten minutes.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_idle_power
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code
    output=$(python3 "$root/scripts/check_idle_power.py" mts_part "$@")
    code=$?
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output" && [[ $(tail -1 <<<"$output") == FAIL ]]; then
        echo "ok   $name"
        grep -e "$message" -e "^FIGURE idle_power_pct" <<<"$output" | head -3 | sed "s/^/     /"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -6 <<<"$output"
        failed=$((failed + 1))
    fi
}

expect "missing parasitics" 2 "cannot run: missing" --spef "$work/none.spef" --build "$work/no_spef"

# Root clock gates always open: legal, since the gate only saves power, but the
# partitions' trees then run while idle.
rm -rf "$work/gates_open"
cp -r "$root/rtl" "$work/gates_open"
sed -i -E 's/\.seq_clk_en(\s*)\(part_clk_en\[[0-3]\]\)/.seq_clk_en\1(1'"'"'b1)/' "$work/gates_open/troilite_mts.sv"
if [[ $(grep -c "seq_clk_en *(1'b1)" "$work/gates_open/troilite_mts.sv") -ne 4 ]]; then
    echo "FAIL root gates open: the four seq_clk_en connections were not found"
    failed=$((failed + 1))
else
    expect "root gates open" 1 "idle power is over 15%" --rtl "$work/gates_open" --build "$work/gates_open_run"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
