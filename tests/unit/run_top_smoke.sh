#!/usr/bin/env bash
# Top-level smoke test in Verilator and in the four-state simulator; outputs in build/rtl_top.
# Usage: tests/unit/run_top_smoke.sh [8] [6]   (channel counts; both by default)
# FOUR_STATE_SIM, or the hook tools/sim_four_state, names the four-state simulator, which is
# called as: $FOUR_STATE_SIM -f LIST --top TOP [+define+NAME]. SKIP_FOUR_STATE=1 leaves it out
# and counts as a failure. EXTRA_SOURCES adds files to the list.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_top
mkdir -p "$out"
cd "$root" || exit 1

variants=("$@")
[ ${#variants[@]} -eq 0 ] && variants=(8 6)

list=$out/top_smoke.f
{
  ls rtl/*.sv sim/models/*.sv
  for file in ${EXTRA_SOURCES:-}; do echo "$file"; done
  echo tests/unit/troilite_mts_smoke_tb.sv
} > "$list"

status=0

check() {
  if [ "$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qE 'SMOKE FAIL|BENCH FAIL|%Error|Assertion failed|\$error' "$1"; then
    echo "$2: pass"
  else
    echo "$2: FAIL, see $1"
    grep -m 5 -E 'SMOKE FAIL|%Error|rror' "$1" | sed 's/^/    /'
    status=1
  fi
}

sim=${FOUR_STATE_SIM:-$root/tools/sim_four_state}

for variant in "${variants[@]}"; do
  defines=()
  [ "$variant" = 6 ] && defines=(+define+SIX_CHANNELS)

  # The channel count lives in the package: build each variant from its own copy.
  mkdir -p "$out/config_$variant"
  sed "s/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $variant;/" rtl/mts_config_pkg.sv \
    > "$out/config_$variant/mts_config_pkg.sv"
  sed "s#^rtl/mts_config_pkg.sv\$#$out/config_$variant/mts_config_pkg.sv#" "$list" > "$out/top_smoke_$variant.f"

  obj=$out/verilator_$variant
  if verilator --binary --timing -j 8 --top-module troilite_mts_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
       "${defines[@]}" --Mdir "$obj" -o top_smoke -f "$out/top_smoke_$variant.f" > "$out/verilator_build_$variant.log" 2>&1; then
    timeout 600 "$obj/top_smoke" > "$out/verilator_run_$variant.log" 2>&1
  else
    cp "$out/verilator_build_$variant.log" "$out/verilator_run_$variant.log"
  fi
  check "$out/verilator_run_$variant.log" "verilator, $variant channels"

  log=$out/four_state_run_$variant.log
  if [ "${SKIP_FOUR_STATE:-0}" = 1 ]; then
    echo "four-state, $variant channels: FAIL, skipped by SKIP_FOUR_STATE"
    status=1
  elif [ -z "${FOUR_STATE_SIM:-}" ] && [ ! -x "$sim" ]; then
    echo "four-state, $variant channels: FAIL, no simulator (set FOUR_STATE_SIM)"
    status=1
  else
    timeout 3600 $sim -f "$out/top_smoke_$variant.f" --top troilite_mts_smoke_tb "${defines[@]}" > "$log" 2>&1
    check "$log" "four-state, $variant channels"
  fi
done

exit $status
