#!/usr/bin/env bash
# The reset check must fail an RTL whose link output register has lost its reset, and an
# RTL folder that lacks the top.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_reset_x
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 rtl=$4
    local output code
    output=$(bash "$root/scripts/check_reset_x.sh" "$rtl" "$work/run")
    code=$?
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output" && [[ $(tail -1 <<<"$output") == FAIL ]]; then
        echo "ok   $name"
        grep -- "$message" <<<"$output" | head -2 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -6 <<<"$output"
        failed=$((failed + 1))
    fi
}

# The beat register, bf_valid and bf_last without the core reset
cp -r "$root/rtl" "$work/no_reset"
sed -i 's/if (!rst_n || frame_start_q) begin/if (frame_start_q) begin/' "$work/no_reset/mts_top_link.sv"
if cmp -s "$root/rtl/mts_top_link.sv" "$work/no_reset/mts_top_link.sv"; then
    echo "FAIL link register without reset: the link's reset term was not found"
    failed=$((failed + 1))
else
    expect "link register without reset" 1 "^X bf_" "$work/no_reset"
fi

# No top
mkdir -p "$work/no_top"
cp "$root"/rtl/mts_part*.sv "$work/no_top/"
expect "missing top" 2 "cannot run: missing" "$work/no_top"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
