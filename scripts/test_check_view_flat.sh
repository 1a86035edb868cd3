#!/usr/bin/env bash
# The view check must fail where the top reads 3 ps more hold slack than flat on one boundary
# pin, and on a file that does not exist: test_check_view_flat.sh PINS_JSON
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_view_flat
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 file=$4
    local output code
    output=$(python3 "$root/scripts/check_view_flat.py" "$file")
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

pins=${1:-$root/build/checks/flat_pins/pins.json}
if [[ -f $pins ]]; then
    # The boundary pin with the most hold slack to spare, given 3 ps more in the top's reading
    python3 - "$pins" "$work/optimistic.json" <<'PY'
import json, sys
pins = json.load(open(sys.argv[1]))
readings = pins["FF"]["min"]
boundary = [name for name, r in readings.items() if "flat" in r and "top" in r
            and "/" in r["flat"]["start"] and "/" in r["flat"]["end"]]
name = max(boundary, key=lambda n: readings[n]["flat"]["slack"])
readings[name]["top"]["slack"] = readings[name]["flat"]["slack"] + 3.0
json.dump(pins, open(sys.argv[2], "w"))
print(name)
PY
    expect "a view 3 ps optimistic" 1 "FF hold .*top +3.0 ps" "$work/optimistic.json"
else
    echo "FAIL a view 3 ps optimistic: $pins is missing"
    failed=$((failed + 1))
fi

expect "missing file" 2 "cannot run" "$work/none.json"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
