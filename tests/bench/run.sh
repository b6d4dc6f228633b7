#!/bin/bash
# Builds the top-level testbench and the chain-of-four testbench under Verilator, as the sign-off
# command does, and runs every case from the project root with the functional clock period.
# Arguments, if any, name the runs to do (for example: workload chain).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BENCH_BUILD:-$root/build/work/bench}
jobs=${BENCH_JOBS:-3}
period_ns=6.944
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# package first, then every other module
rtl=(rtl/bethel_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/bethel_pkg.sv ] || rtl+=("$file")
done
rtl+=(${BENCH_EXTRA_SOURCES:-})

models=(
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
)

benches=(bethel_doa_tb chain_tb)
declare -A bench_files=([bethel_doa_tb]=tb/bethel_doa_tb.sv [chain_tb]=tests/chain/chain_tb.sv)
declare -A bench_runs=(
  [bethel_doa_tb]="+test=workload|+test=idle|+test=core_reset|+test=ring_reset|+test=errors|+test=config|+test=tracking|+test=slow_stream|+test=norm_edge|+test=floor_edge"
  [chain_tb]="+test=chain"
)

mkdir -p "$build"
passed=0
failed=0
run_total=0

# the committed case files must be what the model gives now
rm -rf "$build/cases"
if ! python3 -m model.gen_cases "$build/cases" > "$build/gen_cases.log" 2>&1; then
  tail -n 5 "$build/gen_cases.log"
  echo "model/gen_cases.py failed"
  failed=$((failed + 1))
elif ! diff -r -q "$build/cases" tests/cases/bench > "$build/cases.diff" 2>&1; then
  cat "$build/cases.diff"
  echo "tests/cases/bench differs from the model, rerun python3 -m model.gen_cases"
  failed=$((failed + 1))
fi

wanted() {
  [ $# -eq 1 ] && return 0
  local name=$1
  shift
  for pick in "$@"; do
    case "$name" in *"$pick"*) return 0 ;; esac
  done
  return 1
}

for bench in "${benches[@]}"; do
  obj="$build/$bench"
  selected=0
  IFS='|' read -r -a runs <<< "${bench_runs[$bench]}"
  for plusargs in "${runs[@]}"; do
    wanted "$plusargs" "$@" && selected=1
  done
  [ $selected -eq 1 ] || continue
  echo "build $bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      +define+FUNCTIONAL --timescale 1ns/1ps --top-module "$bench" --Mdir "$obj" -o "$bench" \
      "${models[@]}" "${rtl[@]}" "${bench_files[$bench]}" > "$build/$bench.build.log" 2>&1; then
    tail -n 30 "$build/$bench.build.log"
    echo "$bench: build FAIL"
    failed=$((failed + 1))
    continue
  fi

  for plusargs in "${runs[@]}"; do
    wanted "$plusargs" "$@" || continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/$bench.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$obj/$bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    run_total=$(echo "$run_total + $seconds" | bc)
    # the simulator's own summary lines start with "- "
    last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
        ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      verdict=PASS
      passed=$((passed + 1))
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" | sed "s/^/  $name: /"
    printf '%-10s %-22s %-4s %6.1f s  %s\n' "$bench" "$name" "$verdict" "$seconds" "$log"
  done
done

printf 'run time %.1f s in total\n' "$run_total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
