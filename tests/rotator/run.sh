#!/bin/sh
# builds and runs the rotator unit bench; exits non-zero on any failure
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/work/qr/rotator
mkdir -p "$work"
cd "$root" || exit 1

python3 tests/rotator/gen_cases.py "$work/cases" > "$work/gen.log" 2>&1 || { cat "$work/gen.log"; echo "0 passed, 1 failed"; exit 1; }
if ! cmp -s "$work/cases/slots.hex" tests/cases/rotator/slots.hex; then
  echo "tests/cases/rotator/slots.hex differs from the model, rerun tests/rotator/gen_cases.py"
  echo "0 passed, 1 failed"
  exit 1
fi

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps \
  --top-module rotator_bench --Mdir "$work/obj" -o rotator_bench \
  rtl/bethel_pkg.sv rtl/bethel_rotator.sv tests/rotator/rotator_bench.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$work/obj/rotator_bench" +cases=tests/cases/rotator/slots.hex > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "bench did not finish"
  echo "0 passed, 1 failed"
  exit 1
fi
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
