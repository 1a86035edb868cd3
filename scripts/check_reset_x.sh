#!/usr/bin/env bash
# Four-state reset run of the top: check_reset_x.sh [RTL_DIR] [BUILD_DIR]
# The simulator is the tools/ hook, or FOUR_STATE_SIM.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/reset_x}
sim=${FOUR_STATE_SIM:-$root/tools/sim_four_state}
bench=$root/tests/reset_x/reset_x_tb.sv

cannot() {
    echo "cannot run: $1"
    echo "FAIL"
    exit 2
}

for file in "$rtl/troilite_mts.sv" "$rtl/mts_part.sv" "$bench"; do
    [[ -f $file ]] || cannot "missing $file"
done
[[ -x $sim ]] || cannot "missing $sim"
mkdir -p "$work"

# Packages first, then the rest of the RTL, the macro and cell models, and the bench
{
    ls "$rtl"/*.sv | grep '_pkg\.sv$'
    ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
    ls "$root"/sim/models/*.sv
    echo "$bench"
} > "$work/files.f"

log=$work/run.log
timeout 1800 "$sim" -f "$work/files.f" --timescale 1ns/1ps --top reset_x_tb > "$log" 2>&1
status=$?
grep -E '^(INFO|X) ' "$log"
[[ $status -eq 0 ]] || cannot "the simulator exited with $status, see $log"
grep -q '^RESET_X DONE' "$log" || cannot "the run did not finish, see $log"

samples=$(grep -oP '^FIGURE reset_x_samples \K\d+' "$log")
outputs=$(grep -oP '^FIGURE reset_x_outputs \K\d+' "$log")
[[ -n $samples && -n $outputs && $samples -gt 0 ]] || cannot "no samples in $log"
echo "FIGURE reset_x_samples $samples"
echo "FIGURE reset_x_outputs $outputs"
if [[ $outputs -eq 0 ]]; then
    echo "PASS"
else
    echo "FAIL"
    exit 1
fi
