#!/usr/bin/env bash
# The flat timing check must fail without the top's netlist, with a partition SPEF cut
# short, on a top that has no parasitics, where a loaded net of the top has lost its
# parasitics, and where one SRAM's clock buffer is five times slower:
# test_check_flat_timing.sh [TOP_NETLIST]
# Without an argument the netlist that the sign-off signed is used, or else a netlist
# written from the placed top.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/test_flat_timing
signoff=$root/build/signoff
part_spef=$signoff/mts_part/parasitics/SS.spef
top_spef=$signoff/troilite_mts/parasitics/SS.spef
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
netlist=${1:-$signoff/troilite_mts/layout/final.v}
if [[ ! -f $netlist ]]; then
    netlist=$work/troilite_mts_placed.v
    lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
    cat > "$work/netlist.tcl" <<TCL
foreach name {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef} {
    read_lef $lef/\$name
}
read_lef $root/build/mts_part/signoff_views/mts_part.lef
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

# On the signed top: one reorder SRAM's own clock buffer five times slower in the late
# analysis, and the parasitics of the net that bf_ready's input buffer drives taken out
if [[ -f $top_spef ]]; then
    echo 'set_timing_derate -late -cell_delay 5.0 [get_cells clkbuf_sram_0]' > "$work/late_sram.sdc"
    expect "one SRAM clock buffer five times slower" 1 "clk latency spreads by" --extra-sdc "$work/late_sram.sdc" --corner slow

    driver=$(grep -oP 'BUF\S+ (input\d+) \(\.A\(bf_ready\)' "$netlist" | grep -oP 'input\d+' | head -1)
    net=$(grep -A2 -P "^ *BUF\S+ $driver \(" "$netlist" | grep -oP '\.Y\(\K[^)]+' | head -1)
    code=$(grep -m1 -P "^\*\d+ \Q$net\E$" "$top_spef" | cut -d' ' -f1)
    if [[ -n $driver && -n $net && -n $code ]]; then
        awk -v net="*D_NET $code " 'index($0, net) == 1 { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
            "$top_spef" > "$work/lost_net.spef"
        expect "a loaded net without parasitics" 1 "loaded drivers have no parasitics" \
            --top-spef "slow=$work/lost_net.spef" --corner slow
    else
        echo "FAIL a loaded net without parasitics: no net of bf_ready's input buffer in $netlist"
        failed=$((failed + 1))
    fi
else
    echo "FAIL the signed top's cases: $top_spef is missing"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
