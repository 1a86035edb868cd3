#!/usr/bin/env bash
# The flat timing check must fail without the top's netlist, with a partition SPEF cut
# short, on a top that has no parasitics, and where one SRAM's clock buffer is five times slower:
# test_check_flat_timing.sh [TOP_NETLIST]
# Without an argument the top's final netlist is used, or else a netlist written from
# the placed top.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_flat_timing
part_spef=$root/build/mts_part/results/asap7/mts_part/base/6_final.spef
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code
    output=$(python3 "$root/scripts/check_flat_timing.py" --build "$work/${name// /_}" "$@")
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

expect "missing top netlist" 2 "cannot run: missing" --top-netlist "$work/none.v"

# A top netlist: the final one, or one written from the placed DEF
netlist=${1:-$root/build/troilite_mts/results/asap7/troilite_mts/base/6_final.v}
if [[ ! -f $netlist ]]; then
    netlist=$work/troilite_mts_placed.v
    lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
    cat > "$work/netlist.tcl" <<TCL
foreach name {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef} {
    read_lef $lef/\$name
}
read_lef $root/build/mts_part/views/mts_part.lef
read_def $root/build/troilite_mts/placed.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
TCL
    openroad -exit -no_init -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || { echo "FAIL cannot write a netlist of the placed top, see $work/netlist.log"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }
fi

# The partition's parasitics cut in the middle of a net
head -c $(( $(stat -c %s "$part_spef") / 2 )) "$part_spef" > "$work/short.spef"
expect "partition SPEF cut short" 2 "cannot run: sta failed" --top-netlist "$netlist" --no-top-parasitics \
    --part-spef "slow=$work/short.spef" --corner slow

expect "top without parasitics" 1 "the top has no parasitics" --top-netlist "$netlist" --no-top-parasitics --corner slow

# One reorder SRAM's own clock buffer five times slower in the late analysis, on the routed top
if [[ -f $root/build/troilite_mts/results/asap7/troilite_mts/base/6_final.spef ]]; then
    echo 'set_timing_derate -late -cell_delay 5.0 [get_cells clkbuf_sram_0]' > "$work/late_sram.sdc"
    expect "one SRAM clock buffer five times slower" 1 "clk latency spreads by" --extra-sdc "$work/late_sram.sdc" --corner slow
else
    echo "FAIL one SRAM clock buffer five times slower: the routed top's parasitics are missing"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
