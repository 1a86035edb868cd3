#!/usr/bin/env bash
# The crossing sweep must fail the second form of the release 1.3 change, and a sources
# folder that does not exist.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_xing
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 rtl=$4
    shift 4
    local output code
    output=$(env "$@" bash "$root/scripts/check_xing.sh" "$rtl" "$work/run")
    code=$?
    if [[ $code -eq $status ]] && grep -qE -- "$message" <<<"$output" && [[ $(tail -1 <<<"$output") == FAIL ]]; then
        echo "ok   $name"
        grep -E -- "$message" <<<"$output" | head -2 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -6 <<<"$output"
        failed=$((failed + 1))
    fi
}

# The final revision's RTL with the second form in place of release 1.3's crossings, at
# a core period where that form loses exchanges
mkdir -p "$work/second_form"
cp -r "$root/rtl" "$work/second_form/"
if (cd "$work/second_form" && patch -p1 -s --no-backup-if-mismatch < "$root/eco/final/rtl.patch" \
        && patch -p1 -s --no-backup-if-mismatch < "$root/tests/xing/bad_second_form.patch"); then
    expect "second form" 1 "^XING FAIL .*(firing-0 start took a set|CONFIG_BUSY read 0)" \
        "$work/second_form/rtl" XING_PERIODS=1.5
else
    echo "FAIL second form: the patch does not apply to the final revision's RTL"
    failed=$((failed + 1))
fi

# No sources
expect "missing sources" 2 "cannot run: missing" "$work/none/rtl"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
