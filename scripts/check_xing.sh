#!/usr/bin/env bash
# Short core-reset sweep of the final revision's crossings: check_xing.sh [RTL_DIR] [BUILD_DIR]
# The simulator is the tools/ hook, or FOUR_STATE_SIM. XING_PERIODS lists the clk periods in
# ns, XING_JOBS the runs at once. XING_TWO_STATE=1 runs the same bench in Verilator.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/xing}
sim=${FOUR_STATE_SIM:-$root/tools/sim_four_state}
bench=$root/tests/xing/xing_tb.sv
read -r -a periods <<< "${XING_PERIODS:-0.8888 1.2 1.333 1.5 2.0 2.5 3.0 4.0 6.0 10.0 20.0 50.0 100.0}"
parallel=${XING_JOBS:-4}
two_state=${XING_TWO_STATE:-0}

cannot() {
    echo "cannot run: $1"
    echo "FAIL"
    exit 2
}

for file in "$rtl/troilite_mts.sv" "$rtl/mts_part.sv" "$rtl/mts_config_pkg.sv" "$bench"; do
    [[ -f $file ]] || cannot "missing $file"
done
if [[ $two_state == 1 ]]; then
    command -v verilator > /dev/null || cannot "no verilator on PATH"
else
    [[ -x $sim ]] || cannot "missing $sim"
fi
rm -rf "$work"
mkdir -p "$work"

# Packages first, then the rest of the RTL, the macro and cell models, and the bench
{
    ls "$rtl"/*.sv | grep '_pkg\.sv$'
    ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
    ls "$root"/sim/models/*.sv
    echo "$bench"
} > "$work/files.f"

if [[ $two_state == 1 ]]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module xing_tb \
        -j "$parallel" --Mdir "$work/verilator" -f "$work/files.f" > "$work/verilator_build.log" 2>&1 \
        || cannot "the Verilator build failed, see $work/verilator_build.log"
fi

# One run a clk period. A log is cut at 2 MB, which ends its run.
run_period() {
    local period=$1 log=$work/clk_$1.log
    if [[ $two_state == 1 ]]; then
        timeout 900 "$work/verilator/Vxing_tb" "+period_ns=$period" 2>&1 | head -c 2000000 > "$log"
    else
        timeout 900 "$sim" -f "$work/files.f" --timescale 1ns/1ps --top xing_tb "+period_ns=$period" 2>&1 \
            | head -c 2000000 > "$log"
    fi
    echo "${PIPESTATUS[0]}" > "$work/clk_$period.status"
}

start=$(date +%s)
for period in "${periods[@]}"; do
    while (( $(jobs -rp | wc -l) >= parallel )); do wait -n; done
    run_period "$period" &
done
wait
seconds=$(( $(date +%s) - start ))

figure() {
    grep -oP "^FIGURE xing_$1 \\K\\d+" "$log"
}

cases=0
failing=0
for period in "${periods[@]}"; do
    log=$work/clk_$period.log
    status=$(cat "$work/clk_$period.status")
    [[ $status -eq 0 ]] || cannot "the run at clk $period ns exited with $status, see $log"
    grep -q '^XING DONE' "$log" || cannot "the run at clk $period ns did not finish, see $log"
    [[ $(figure whole_checks) -gt 0 && $(figure busy_checks) -gt 0 ]] \
        || cannot "the run at clk $period ns checked no set, see $log"
    grep '^XING FAIL' "$log" | head -3
    echo "INFO clk $period ns: $(figure cases) cases, $(figure failing_cases) failing, $(figure whole_checks) firing-0 starts and $(figure busy_checks) CONFIG_BUSY reads checked"
    cases=$(( cases + $(figure cases) ))
    failing=$(( failing + $(figure failing_cases) ))
done

echo "FIGURE xing_periods ${#periods[@]}"
echo "FIGURE xing_cases $cases"
echo "FIGURE xing_failing_cases $failing"
echo "FIGURE xing_seconds $seconds"
if [[ $failing -eq 0 ]]; then
    echo "PASS"
else
    echo "FAIL"
    exit 1
fi
