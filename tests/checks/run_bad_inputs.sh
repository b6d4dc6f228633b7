#!/bin/bash
# Runs every check of flow/checks on its bad input from tests/cases/<check>/ and expects a FAIL
# with the named miss; a pass, or a check that cannot run, is an error of this script.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${CHECKS_BAD_WORK:-$root/build/work/checks/bad}
export CHECKS_WORK=$work
mkdir -p "$work"
errors=0

# expect CHECK MISS COMMAND...: exit status 1 and a miss line containing MISS
expect() {
  local check=$1 miss=$2
  shift 2
  local log="$work/$check.out"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^miss: .*$miss" "$log" && [ "$(tail -n 1 "$log")" = FAIL ]; then
    echo "$check: fails on its bad input as expected ($(grep -c '^miss:' "$log") misses)"
  else
    echo "$check: UNEXPECTED exit $status on its bad input, log $log"
    tail -n 5 "$log"
    errors=$((errors + 1))
  fi
}

# placed with the kit's cells, since a committed database is not kept
place_case() {
  local netlist=$1 top=$2 die=$3 out=$4
  CASE_NETLIST=$netlist CASE_TOP=$top CASE_DIE=$die CASE_OUT=$out \
    timeout 300 openroad -exit -no_splash -threads 2 tests/checks/make_case_odb.tcl > "$out.log" 2>&1 \
    || { echo "cannot place $netlist, log $out.log"; exit 2; }
}

place_case tests/cases/clock_tree/slow_tree.v slow_tree "0 0 60 90" "$work/slow_tree.odb"
place_case tests/cases/utilization/square_die.v square_die "0 0 100 100" "$work/square_die.odb"
${PYTHON_EXE:-python3} tests/checks/make_test_gds.py tests/cases/array_decks/offset_pin.txt "$work/offset_pin.gds" "$work/offset_pin.cdl" \
  || { echo "cannot build the test layout"; exit 2; }
${PYTHON_EXE:-python3} tests/checks/make_lvs_gds.py tests/cases/array_decks/buffer_row.txt "$work/buffer_row.gds" \
  || { echo "cannot build the test layout"; exit 2; }
${PYTHON_EXE:-python3} tests/checks/make_views_case.py --gds "$work/bad_macro.gds" \
  || { echo "cannot build the test layout"; exit 2; }

expect clock_tree "insertion delay" \
  python3 flow/checks/clock_tree.py "$work/slow_tree.odb" --sdc tests/cases/clock_tree/slow_tree.sdc
expect utilization "aspect" \
  python3 flow/checks/utilization.py "$work/square_die.odb"
expect idle_power "of full load" \
  python3 flow/checks/idle_power.py "$work/slow_tree.odb" \
    --scope slow_tree_tb/dut --saif tests/cases/idle_power/idle_clock_running.saif tests/cases/idle_power/workload.saif
expect four_state "strm_out_valid unknown" \
  python3 flow/checks/four_state.py tests/cases/four_state/unreset_valid.v
expect scan_shift "chain 5" \
  python3 flow/checks/scan_shift.py tests/cases/scan_shift/broken_chains.v tests/cases/scan_shift/broken_chains.txt
expect abutment "strm_in_data\[0\] y" \
  python3 flow/checks/abutment.py tests/cases/abutment/shifted_pins.lef
expect array_decks "DRC M3.b" \
  ${PYTHON_EXE:-python3} flow/checks/array_decks.py "$work/offset_pin.gds" --cell test_block --cdl "$work/offset_pin.cdl" --no-density \
    --lvs klayout
expect array_decks "DRC M3.b" \
  ${PYTHON_EXE:-python3} flow/checks/array_decks.py "$work/offset_pin.gds" --cell test_block --cdl "$work/offset_pin.cdl" \
    --seams 8 --only drc
# one site (0.48 um) beyond the block's width, so the instances no longer touch
expect array_decks "LVS: Netlists do not match" \
  ${PYTHON_EXE:-python3} flow/checks/array_decks.py "$work/buffer_row.gds" --cell test_row --cdl tests/cases/array_decks/buffer_row.cdl \
    --pitch 12.96 --only lvs
expect array_decks "LVS: Netlists do not match" \
  ${PYTHON_EXE:-python3} flow/checks/array_decks.py "$work/buffer_row.gds" --cell test_row \
    --cdl tests/cases/array_decks/buffer_row_swapped.cdl --only lvs
expect model_vs_flat "q setup slack" \
  python3 flow/checks/model_vs_flat.py tests/cases/clock_tree/slow_tree.v --top slow_tree --sdc tests/cases/model_vs_flat/slow_tree.sdc \
    --models tests/cases/model_vs_flat/slow_tree_early_output.lib
# the same early output in the shift mode's model only
expect model_vs_flat "shift slow: q setup slack" \
  python3 flow/checks/model_vs_flat.py tests/cases/clock_tree/slow_tree.v --top slow_tree --sdc tests/cases/model_vs_flat/slow_tree.sdc \
    --models tests/cases/model_vs_flat/slow_tree_early_output.lib --shift-sdc tests/cases/model_vs_flat/slow_tree.sdc \
    --shift-models tests/cases/model_vs_flat/slow_tree_early_output.lib
# one defect for each rule, all seen in the same run
expect views "strm_in_data\[5\] at y" \
  ${PYTHON_EXE:-python3} flow/checks/views.py tests/cases/views/bad_macro.lef --gds "$work/bad_macro.gds" \
    --def tests/cases/views/bad_macro.def --netlist tests/cases/scan_shift/broken_chains.v \
    --sdc func=constraints/func.sdc shift=tests/cases/views/shift_unscanned.sdc
for miss in "rpt_data\[3\] centred at" "supply pin VSS on Metal5" "obstruction on Metal2" \
    "ring_in_frame has no GDS label" "func: func.sdc line 2 reads another file" "shift: .* missing from the view" \
    "ck_core antenna gate area 0.1000 um2" "ck_ring has wire area on TopMetal1" "[0-9]* signal pins without antenna figures"; do
  if ! grep -q "^miss: $miss" "$work/views.out"; then
    echo "views: no miss '$miss' on its bad input, log $work/views.out"
    errors=$((errors + 1))
  fi
done
# pass-through outputs tied to 0
expect gatesim_views "test=idle" \
  python3 flow/checks/gatesim_views.py tests/cases/scan_shift/broken_chains.v --tests idle

echo "$errors unexpected results"
[ $errors -eq 0 ]
