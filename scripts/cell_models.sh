#!/usr/bin/env bash
# Simulation models of the ASAP7 cells from the kit's typical Liberty: cell_models.sh OUT.v
# Yosys builds each cell's function from Liberty but leaves out the integrated clock gates,
# which have a state table and no function, so their models are written here.
set -euo pipefail
out=${1:?usage: cell_models.sh OUT.v}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$out")"

reads=""
for vt in RVT LVT SLVT; do
    for lib in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz \
               "$libs"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
        [[ -f $lib ]] || { echo "cannot run: missing $lib"; exit 2; }
        reads+="read_liberty -ignore_miss_func $lib; "
    done
done
yosys -q -p "$reads write_verilog -noattr $out.cells" > "$out.log" 2>&1 \
    || { tail -5 "$out.log"; echo "cannot run: Yosys failed on the Liberty files"; exit 2; }

{
    cat "$out.cells"
    # Clock gates: a latch open while CLK is low
    for cell in $(grep -ohE 'cell *\( *"?ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$libs"/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib \
                  | sed -E 's/.*\( *"?//' | sort -u); do
        cat <<MODEL
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
    done
    # Physical cells
    for vt in R L SL; do
        for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
            echo "module ${cell}_ASAP7_75t_$vt; endmodule"
        done
    done
} > "$out"
rm -f "$out.cells"
count=$(grep -c '^module' "$out")
gates=$(grep -c '^module ICG' "$out")
[[ $gates -gt 0 ]] || { echo "cannot run: no clock gate found in the Liberty files"; exit 2; }
echo "cell models: $count modules, $gates clock gates, in $out"
