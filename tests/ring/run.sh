#!/bin/sh
# builds and runs the ring unit bench; exits non-zero on any failure
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/work/ring
mkdir -p "$work"
cd "$root" || exit 1

python3 tests/ring/gen_cases.py "$work" > "$work/gen.log" 2>&1 || { cat "$work/gen.log"; echo "0 passed, 1 failed"; exit 1; }
for file in trace.hex table_writes.hex; do
  if ! cmp -s "$work/$file" "tests/cases/ring/$file"; then
    echo "tests/cases/ring/$file differs from the model, rerun tests/ring/gen_cases.py"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps \
  --top-module ring_bench --Mdir "$work/obj" -o ring_bench \
  rtl/bethel_pkg.sv rtl/bethel_sync.sv rtl/bethel_ring.sv rtl/bethel_table_receiver.sv \
  rtl/bethel_status_sender.sv tests/ring/ring_bench.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$work/obj/ring_bench" > "$work/run.log" 2>&1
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
