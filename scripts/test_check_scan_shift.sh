#!/usr/bin/env bash
# The scan shift check must fail a netlist with a flop taken out of a chain, and one it
# cannot read: test_check_scan_shift.sh [NETLIST]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/mts_part/results/asap7/mts_part/base/6_final.v}
work=$root/build/checks/test_scan
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code
    output=$(python3 "$root/scripts/check_scan_shift.py" mts_part --build "$work/run" --seed 11 "$@")
    code=$?
    if [[ $code -eq $status ]] && grep -q -- "$message" <<<"$output" && [[ $(tail -1 <<<"$output") == FAIL ]]; then
        echo "ok   $name"
        grep -- "$message" <<<"$output" | head -2 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $code)"
        tail -8 <<<"$output"
        failed=$((failed + 1))
    fi
}

# Bypass one flop: the next flop's SI takes the net that fed the bypassed one.
rm -f "$work/bypass.v"
python3 - "$netlist" "$work/bypass.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flops = re.findall(r"(SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\(.*?\);)", text, re.S)
for body, name in flops:
    qn = re.search(r"\.QN\((\S+?)\)", body).group(1)
    si = re.search(r"\.SI\((\S+?)\)", body).group(1)
    for other, other_name in flops:
        if re.search(rf"\.SI\({re.escape(qn)}\)", other):
            text = text.replace(other, other.replace(f".SI({qn})", f".SI({si})"))
            open(sys.argv[2], "w").write(text)
            print(f"bypassed {name}: {other_name} now shifts from {si}")
            sys.exit(0)
sys.exit("no flop feeds another flop's SI directly")
PY
if [[ -s $work/bypass.v ]]; then
    expect "flop bypassed" 1 "<- FAIL" --netlist "$work/bypass.v"
else
    echo "FAIL flop bypassed: no copy of the netlist was made"
    failed=$((failed + 1))
fi

expect "missing netlist" 2 "cannot run: missing" --netlist "$work/none.v"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
