#!/usr/bin/env bash
# The top's pin-side check must pass the placed top and fail each damaged copy of it.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/troilite_mts/frozen/troilite_mts_frozen.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 file=$4
    local output
    set +e
    output=$(python3 "$root/scripts/check_top_pins.py" "$file")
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

expect "placed top" 0 "^PASS" "$def"

# fire moved to the west edge, as the flow once placed it
awk '/^    - fire /{moving=1} moving && /PLACED|FIXED/{sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 0 160812 )"); moving=0} {print}' \
    "$def" > "$work/fire.def"
expect "fire on the west edge" 1 "pin fire .* is on the west edge, not the south" "$work/fire.def"

# a link pin moved to the south edge
awk '/^    - bf_valid /{moving=1} moving && /PLACED|FIXED/{sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 300000 0 )"); moving=0} {print}' \
    "$def" > "$work/link.def"
expect "link pin on the south edge" 1 "pin bf_valid .* is on the south edge, not the north" "$work/link.def"

# a DEF that cannot be read
expect "missing DEF" 2 "cannot run" "$work/missing.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
