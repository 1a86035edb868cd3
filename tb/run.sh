#!/usr/bin/env bash
# Top-level testbench: tb/run.sh [TEST...], or tb/run.sh --four-state TEST
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
period_ns=0.8888

# TB_CHANNELS=6 builds the design with six channels per partition, from a copy of the package
channels=${TB_CHANNELS:-8}
if [ "$channels" = 8 ]; then
  build=${TB_BUILD:-$root/build/tb}
else
  build=${TB_BUILD:-$root/build/tb_$channels}
fi
tests=(workload random_order link_hold core_reset apb_reset strobes enables scales order config_idle cfg_race apb_reset_xing short_reset cmd_reset cmd_clear_reset double_reset)
bench_files=("$root/tb/mts_ref_pkg.sv" "$root/tb/troilite_mts_tb.sv")

# design sources: TB_DUT_FILES overrides, packages go first
design_files() {
  if [ -n "${TB_DUT_FILES:-}" ]; then
    printf '%s\n' $TB_DUT_FILES
    return
  fi
  local rtl=("$root"/rtl/*.sv)
  if [ ! -f "$root/rtl/troilite_mts.sv" ] || [ ! -f "$root/rtl/mts_part.sv" ]; then
    echo "run.sh: rtl/troilite_mts.sv and rtl/mts_part.sv are needed" >&2
    return 1
  fi
  if [ "$channels" = 8 ]; then
    printf '%s\n' "${rtl[@]}" | grep '_pkg\.sv$'
  else
    sed "s/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $channels;/" "$root/rtl/mts_config_pkg.sv" \
      > "$build/mts_config_pkg.sv"
    printf '%s\n' "${rtl[@]}" | grep '_pkg\.sv$' | sed "s#^$root/rtl/mts_config_pkg\.sv\$#$build/mts_config_pkg.sv#"
  fi
  printf '%s\n' "${rtl[@]}" | grep -v '_pkg\.sv$'
  ls "$root"/sim/models/*.sv 2>/dev/null
  return 0
}

# the signoff verdict: last line BENCH PASS, no failure text
verdict() {
  local log=$1
  if grep -qE 'BENCH FAIL|%Error|Assertion failed|Segmentation|Aborted|\$error' "$log"; then return 1; fi
  [ "$(grep -vE '^- (Verilator|S i m|.*: Verilog )|^FIGURE |^SIGNOFF |^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ]
}

mkdir -p "$build"
files=$(design_files) || { echo "0 passed, 1 failed"; exit 1; }

if [ "${1:-}" = "--four-state" ]; then
  test=${2:?usage: tb/run.sh --four-state TEST}
  # The four-state simulator is named by FOUR_STATE_SIM or by a tools/ hook.
  # Each test keeps its own file list, so that several can run side by side.
  sim=${FOUR_STATE_SIM:-$root/tools/sim_four_state}
  log=$build/four_state_$test.log
  list=$build/four_state_$test.f
  printf '%s\n' $files "${bench_files[@]}" > "$list"
  cd "$root" || exit 1
  start=$(date +%s.%N)
  $sim -f "$list" --top troilite_mts_tb "+test=$test" "+period_ns=$period_ns" "+channels=$channels" > "$log" 2>&1
  rc=$?
  secs=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(BENCH|FIGURE|INFO)' "$log" | tail -n 30
  if [ $rc -eq 0 ] && verdict "$log"; then
    printf 'four-state %-14s PASS %6.1f s\n1 passed, 0 failed\n' "$test" "$secs"
    exit 0
  fi
  printf 'four-state %-14s FAIL %6.1f s (%s)\n0 passed, 1 failed\n' "$test" "$secs" "$log"
  exit 1
fi

[ $# -gt 0 ] && tests=("$@")
printf '%s\n' $files "${bench_files[@]}" > "$build/files.f"

obj=$build/obj
echo "building into $obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module troilite_mts_tb -j "${TB_JOBS:-8}" --Mdir "$obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

cd "$root" || exit 1
passed=0
failed=0
total=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  timeout 120 "$obj/Vtroilite_mts_tb" "+test=$test" "+period_ns=$period_ns" "+channels=$channels" > "$log" 2>&1
  rc=$?
  secs=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $secs" | bc)
  if [ $rc -eq 0 ] && verdict "$log"; then
    passed=$((passed + 1))
    printf '%-14s PASS %6.2f s\n' "$test" "$secs"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL %6.2f s  %s\n' "$test" "$secs" "$log"
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'total run time %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
