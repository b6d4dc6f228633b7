#!/bin/sh
# builds and runs the QR update unit bench for the package's ROTATORS, then
# builds the other band counts by parameter override and runs them too
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/work/qr/qr
mkdir -p "$work"
cd "$root" || exit 1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 tests/qr/gen_cases.py "$work/cases" > "$work/gen.log" 2>&1 || { cat "$work/gen.log"; echo "0 passed, 1 failed"; exit 1; }
for bands in 1 2 3; do
  if ! cmp -s "$work/cases/folds_r$bands.txt" "tests/cases/qr/folds_r$bands.txt"; then
    echo "tests/cases/qr/folds_r$bands.txt differs from the model, rerun tests/qr/gen_cases.py"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

package=$(sed -n 's/.*localparam int ROTATORS *= *\([0-9]\).*/\1/p' rtl/bethel_pkg.sv)
if [ -z "$package" ]; then
  echo "ROTATORS not found in rtl/bethel_pkg.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

total_passed=0
total_failed=0
for bands in $package $(echo 1 2 3 | tr ' ' '\n' | grep -v "^$package$"); do
  if [ "$bands" = "$package" ]; then
    override=""
  else
    override="-GBANDS=$bands"
  fi
  obj="$work/obj_r$bands"
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps +define+FUNCTIONAL \
    --top-module qr_bench $override --Mdir "$obj" -o qr_bench \
    rtl/bethel_pkg.sv rtl/bethel_clock_gate.sv rtl/bethel_sram_64x64.sv \
    tests/models/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    rtl/bethel_rotator.sv rtl/bethel_qr_band.sv rtl/bethel_qr_factor.sv rtl/bethel_qr_update.sv \
    tests/qr/qr_bench.sv > "$work/build_r$bands.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -30 "$work/build_r$bands.log"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "ROTATORS $bands"
  "$obj/qr_bench" +cases="tests/cases/qr/folds_r$bands.txt" > "$work/run_r$bands.log" 2>&1
  status=$?
  cat "$work/run_r$bands.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run_r$bands.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "bench did not finish"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + ${summary%% passed*}))
  failed=${summary#*passed, }
  total_failed=$((total_failed + ${failed%% failed}))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
