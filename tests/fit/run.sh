#!/bin/sh
# Unit testbench of bethel_fit against the vectors of tests/fit/gen_cases.py.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/work/fit}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS=${THREADS:-2}

mkdir -p "$WORK"
cd "$WORK" || exit 1

verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_fit -Mdir "$WORK/obj" -o tb_fit \
  "$ROOT/rtl/bethel_pkg.sv" \
  "$ROOT/rtl/bethel_clock_gate.sv" \
  "$ROOT/rtl/bethel_sram_64x64.sv" \
  "$ROOT/rtl/bethel_sram_256x64.sv" \
  "$ROOT/rtl/bethel_fit_adder.sv" \
  "$ROOT/rtl/bethel_fit_csa_tree.sv" \
  "$ROOT/rtl/bethel_fit_mac.sv" \
  "$ROOT/rtl/bethel_fit_rsqrt.sv" \
  "$ROOT/rtl/bethel_fit_divider.sv" \
  "$ROOT/rtl/bethel_fit_scorer.sv" \
  "$ROOT/rtl/bethel_fit.sv" \
  "$ROOT/tests/models/sg13g2_slgcp_1.sv" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT/tests/fit/tb_fit.sv" > "$WORK/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$WORK/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# multiplier alone, against 64-bit products
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mac -Mdir "$WORK/mac_obj" -o tb_mac \
  "$ROOT/rtl/bethel_fit_adder.sv" \
  "$ROOT/rtl/bethel_fit_csa_tree.sv" \
  "$ROOT/rtl/bethel_fit_mac.sv" \
  "$ROOT/tests/fit/tb_mac.sv" > "$WORK/mac_build.log" 2>&1 &&
  timeout 300 "$WORK/mac_obj/tb_mac" > "$WORK/mac.log" 2>&1
if grep -q "^RESULT PASS" "$WORK/mac.log" 2>/dev/null; then
  passed=$((passed + 1))
  echo "pass mac"
else
  failed=$((failed + 1))
  echo "FAIL mac"
  tail -n 10 "$WORK/mac_build.log" "$WORK/mac.log" 2>/dev/null
fi
cases=$(ls "$ROOT"/tests/cases/fit/*.txt 2>/dev/null)
if [ -z "$cases" ]; then
  echo "no cases in tests/cases/fit"
  echo "0 passed, 1 failed"
  exit 1
fi

for case in $cases; do
  name=$(basename "$case" .txt)
  timeout 300 "$WORK/obj/tb_fit" +case="$case" > "$WORK/$name.log" 2>&1
  if grep -q "^RESULT PASS" "$WORK/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 10 "MISMATCH\|RESULT\|Error" "$WORK/$name.log"
  fi
done

for case in $cases; do
  grep -h "^FIGURE" "$WORK/$(basename "$case" .txt).log"
done | sort | uniq
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
