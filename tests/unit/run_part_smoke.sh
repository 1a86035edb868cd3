#!/usr/bin/env bash
# Partition smoke test in Verilator and in the four-state simulator; outputs in build/rtl_part.
# FOUR_STATE_SIM, or the hook tools/sim_four_state, names the four-state simulator, which is
# called as: $FOUR_STATE_SIM -f LIST --top TOP [+define+NAME]. Without one the run fails.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_part
mkdir -p "$out"
cd "$root" || exit 1

list=$out/part_smoke.f
cat > "$list" <<LIST
rtl/mts_config_pkg.sv
rtl/mts_icg.sv
rtl/mts_sram_256x128.sv
rtl/mts_part_sequencing.sv
rtl/mts_part_ingress.sv
rtl/mts_part_history.sv
rtl/mts_part_correlator.sv
rtl/mts_part_scale.sv
rtl/mts_part_accumulator.sv
rtl/mts_part.sv
sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeram_256x128.sv
tests/unit/mts_part_smoke_tb.sv
LIST

status=0

check() {
  if grep -q '^BENCH PASS' "$1" && ! grep -qE 'BENCH FAIL|ERROR|%Error' "$1"; then
    echo "$2: pass"
  else
    echo "$2: FAIL, see $1"
    status=1
  fi
}

sim=${FOUR_STATE_SIM:-$root/tools/sim_four_state}

# eight channels, then six
for variant in 8 6; do
  defines=()
  [ "$variant" = 6 ] && defines=(+define+SIX_CHANNELS)

  obj=$out/verilator_$variant
  if verilator --binary --timing -j 4 --top-module mts_part_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
       "${defines[@]}" --Mdir "$obj" -o part_smoke -f "$list" > "$out/verilator_build_$variant.log" 2>&1; then
    timeout 600 "$obj/part_smoke" > "$out/verilator_run_$variant.log" 2>&1
  else
    cp "$out/verilator_build_$variant.log" "$out/verilator_run_$variant.log"
  fi
  check "$out/verilator_run_$variant.log" "verilator, $variant channels"

  log=$out/four_state_run_$variant.log
  if [ -z "${FOUR_STATE_SIM:-}" ] && [ ! -x "$sim" ]; then
    echo "four-state, $variant channels: FAIL, no simulator (set FOUR_STATE_SIM)"
    status=1
  else
    timeout 3600 $sim -f "$list" --top mts_part_smoke_tb "${defines[@]}" > "$log" 2>&1
    check "$log" "four-state, $variant channels"
  fi
done

exit $status
