#!/bin/bash
# front-unit bench: builds once, runs every case under tests/cases/front
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/work/front
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

for file in RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$sram/$file" ]; then
    echo "missing $sram/$file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

python3 "$root/tests/front/gen_cases.py" || { echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module front_tb -Mdir "$work/obj" -o front_tb \
  "$root/rtl/bethel_pkg.sv" \
  "$root/rtl/bethel_sync.sv" \
  "$root/rtl/bethel_clock_gate.sv" \
  "$root/tests/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/bethel_sram_256x48.sv" \
  "$root/rtl/bethel_sram_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/bethel_passthru.sv" \
  "$root/rtl/bethel_core_control.sv" \
  "$root/rtl/bethel_snapshot_buffer.sv" \
  "$root/rtl/bethel_beam_multiplier.sv" \
  "$root/rtl/bethel_beam_round.sv" \
  "$root/rtl/bethel_beam_mac.sv" \
  "$root/rtl/bethel_report.sv" \
  "$root/tests/front/front_tb.sv" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case in "$root"/tests/cases/front/*/; do
  name=$(basename "$case")
  if timeout 300 "$work/obj/front_tb" +case="$case" > "$work/$name.log" 2>&1 \
      && grep -q '^PASS' "$work/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 10 'MISS\|FAIL\|Error\|fatal' "$work/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
