#!/usr/bin/env bash
# The SLVT check must fail a partition whose RVT cells were all swapped to SLVT, and a DEF
# that is cut short: test_check_slvt.sh [DEF]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-$root/build/mts_part/final/mts_part.def}
work=$root/build/checks/test_slvt
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code
    output=$(python3 "$root/scripts/check_slvt.py" "$@")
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

# Every RVT cell swapped to its SLVT twin
sed -E 's/^(    - \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' "$def" > "$work/slvt.def"
expect "RVT swapped to SLVT" 1 "is over 35%" "$work/slvt.def"

# The component list cut in the middle
awk '/^COMPONENTS/{keep=NR + 100} !keep || NR < keep || /^END COMPONENTS/' "$def" > "$work/short.def"
expect "components cut short" 2 "cannot run: .*components read" "$work/short.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
