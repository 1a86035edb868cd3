#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL: equiv.sh TOP OUT_DIR NETLIST SYNTH_DIR SOURCES..
# Environment: FLOW_HOME, VT_LIST, MACRO_LIBS, NUM_CORES, EQUIV_CLOCKS, EQUIV_REMOVE_PORTS,
# EQUIV_CONSTANTS (a YAML map body, such as "scan_en: 0").
set -euo pipefail
top=$1
out=$2
netlist=$3
synth=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its working folder.
out=$(realpath "$out")
inputs=$out/inputs
mkdir -p "$inputs"
netlist=$(realpath "$netlist")
[[ $netlist == "$inputs/"* ]] || cp "$netlist" "$inputs/"
layout=inputs/$(basename "$netlist")
rm -rf "$inputs/stages"
cp -r "$synth/stages" "$inputs/stages"

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in ${VT_LIST:-LVT RVT SLVT}; do
    for lib in $(ls "$platform"/asap7sc7p5t_*_"${vt}"_SS_nldm_*.lib* | sort); do
        libs+=("$lib")
    done
done
libs+=($MACRO_LIBS)
lib_args=()
lib_list=""
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
    lib_list+="'$lib', "
done
lib_list=${lib_list%, }

remove_args=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
    remove_args+=(--remove-port "$port")
done
clocks=""
for clock in ${EQUIV_CLOCKS:-clk}; do
    clocks+="'$clock', "
done
clocks=${clocks%, }

# Reference of the RTL, and the synthesized netlist without the removed ports
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" --threads "${NUM_CORES:-8}" \
    -o "$inputs/reference.v" --findings "$inputs/findings.txt" "$@"
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
    golden_x=dont_care
fi
python3 - "$synth/$top.v" "$inputs/synthesized.v" $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(rf"\boutput(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
open(target, "w").write(text)
EOF

# Two proofs that chain: the RTL against the synthesized netlist, guided by gatesyn's
# stages, then that netlist against the layout's, register by register. eqcheck finds no
# relation between the RTL and a netlist of scan flops in one step. Its control rule reads
# the stitched chains, which cross the gated branches of the clock, as pulses although the
# scan enable holds them off, so the rule is off in the second proof only.
cat > "$out/rtl_synthesis.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {${EQUIV_CONSTANTS:-}}
hints: ['inputs/stages']
threads: ${NUM_CORES:-8}
budget_wall_s: 900
report_json: 'rtl_synthesis.json'
log_file: 'rtl_synthesis.log'
EOF

cat > "$out/synthesis_layout.yaml" <<EOF
input_paths:
  - ['inputs/synthesized.v']
  - ['$layout']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
clock: [$clocks]
constants: {${EQUIV_CONSTANTS:-}}
control_rule: off
threads: ${NUM_CORES:-8}
budget_wall_s: 900
report_json: 'synthesis_layout.json'
log_file: 'synthesis_layout.log'
EOF

# Only exit 0 passes: a real fault can end as 2, no answer.
cd "$out"
for job in rtl_synthesis synthesis_layout; do
    echo "== eqcheck $job"
    eqcheck --config "$job.yaml"
    grep -h "Verdict" "$job.log" | sed 's/^.*\] //'
done
