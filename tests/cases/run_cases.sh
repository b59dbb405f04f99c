#!/usr/bin/env bash
# Bad inputs for the project's own physical checks
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_odb=${CASE_SLICE_ODB:-build/agu_slice/results/4_cts.odb}
slice_placed_odb=${CASE_SLICE_PLACED_ODB:-build/agu_slice/results/3_place.odb}
top_odb=${CASE_TOP_ODB:-build/bootes_agu/results/4_cts.odb}
slice_views=${CASE_SLICE_VIEWS:-build/agu_slice/views}
work=${CASE_DIR:-build/tests}
mkdir -p "$work"
missed=0

# Run a check that must fail, then look for each expected line
expect_fail() {
  local name=$1 log=$2 status=$3
  shift 3
  local ok=1
  if [ "$status" -eq 0 ] || ! tail -n 1 "$log" | grep -q ' FAIL$'; then
    echo "case $name: the check did not fail (exit $status)"
    ok=0
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$log"; then
      echo "case $name: no line matching '$pattern'"
      ok=0
    fi
  done
  if [ $ok -eq 1 ]; then
    echo "case $name: failed as expected, $(tail -n 1 "$log")"
  else
    echo "case $name: MISSED, see $log"
    missed=$((missed + 1))
  fi
}

# Make a damaged database from a case script
make_case() {
  local script=$1 source=$2 output=$3
  rm -f "$output"
  CASE_ODB=$source CASE_OUT=$output openroad -no_init -no_splash -exit "$script" >"$output.log" 2>&1
  if [ ! -s "$output" ]; then
    echo "case $(basename "$script" .tcl): could not build $output (see $output.log)"
    missed=$((missed + 1))
    return 1
  fi
}

# Check the inputs
for odb in "$slice_odb" "$slice_placed_odb" "$top_odb"; do
  if [ ! -r "$odb" ]; then
    echo "cases: no database at $odb"
    echo "cases: inputs missing FAIL"
    exit 1
  fi
done

# Missing databases
echo "cases: missing databases"
for check in slvt_share weight_bus; do
  log=$work/$check.missing.log
  CHECK_ODB=$work/missing.odb openroad -no_init -no_splash -exit scripts/$check.tcl >"$log" 2>&1
  expect_fail "$check.missing" "$log" $? "FAIL"
done
log=$work/ir_split.missing.log
IR_ODB=$work/missing.odb IR_OUT=$work openroad -no_init -no_splash -exit scripts/ir_split.tcl >"$log" 2>&1
expect_fail ir_split.missing "$log" $? "FAIL IR_ODB names no readable database"
log=$work/clock_skew.missing.log
SKEW_SLICE_ODB=$work/missing.odb SKEW_TOP_ODB=$work/missing.odb SKEW_OUT=$work/clock_skew.missing \
  openroad -no_init -no_splash -exit scripts/clock_skew.tcl >"$log" 2>&1
expect_fail clock_skew.missing "$log" $? "FAIL agu_slice: no readable database"

# Half the slice's cells swapped to SLVT
echo "cases: slvt_swap"
if make_case tests/cases/slvt_swap.tcl "$slice_odb" "$work/slvt_swap.odb"; then
  log=$work/slvt_swap.log
  CHECK_ODB=$work/slvt_swap.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl >"$log" 2>&1
  expect_fail slvt_swap "$log" $? "slvt_share: FAIL agu_slice: SLVT"
fi

# Crossed, short, inverted and wrongly clocked weight bus bits
echo "cases: weight_bus_faults"
if make_case tests/cases/weight_bus_faults.tcl "$top_odb" "$work/weight_bus_faults.odb"; then
  log=$work/weight_bus_faults.log
  CHECK_ODB=$work/weight_bus_faults.odb openroad -no_init -no_splash -exit scripts/weight_bus.tcl >"$log" 2>&1
  expect_fail weight_bus_faults "$log" $? \
    'FAIL wt_in\[10\] ends at wt_out\[11\]' \
    'FAIL wt_in\[11\] ends at wt_out\[10\]' \
    'FAIL wt_in\[20\] reaches wt_out\[20\] through 2 flops, the bus through 3' \
    'FAIL wt_in\[30\] reaches wt_out\[30\] inverted' \
    'FAIL wt_in\[40\] station 2 flop .*not the core clock'
fi

# Slices fed at two VDD vias each
echo "cases: ir_few_pins"
if make_case tests/cases/ir_few_pins.tcl "$top_odb" "$work/ir_few_pins.odb"; then
  log=$work/ir_few_pins.log
  IR_ODB=$slice_odb IR_TOP_ODB=$work/ir_few_pins.odb IR_OUT=$work/ir_few_pins \
    openroad -no_init -no_splash -threads 4 -exit scripts/ir_split.tcl >"$log" 2>&1
  expect_fail ir_few_pins "$log" $? "FAIL agu_slice VDD .* against its share of 1.0%"
fi

# Slice VSS straps joined to the M6 pins at one strap in four
echo "cases: ir_vss_few_vias"
if make_case tests/cases/ir_vss_few_vias.tcl "$slice_odb" "$work/ir_vss_few_vias.odb"; then
  log=$work/ir_vss_few_vias.log
  IR_ODB=$work/ir_vss_few_vias.odb IR_TOP_ODB=$top_odb IR_OUT=$work/ir_vss_few_vias \
    openroad -no_init -no_splash -threads 4 -exit scripts/ir_split.tcl >"$log" 2>&1
  expect_fail ir_vss_few_vias "$log" $? "FAIL agu_slice VSS .* against its share of 1.0%"
fi

# One slice clocked 24 buffers late, seen only across the levels
echo "cases: clock_skew_late_slice"
if make_case tests/cases/clock_skew_late_slice.tcl "$top_odb" "$work/clock_skew_late_slice.odb"; then
  cp "${top_odb%.odb}.sdc" "$work/clock_skew_late_slice.sdc"
  log=$work/clock_skew_late_slice.log
  SKEW_SLICE_ODB=$slice_odb SKEW_TOP_ODB=$work/clock_skew_late_slice.odb SKEW_SLICE_VIEWS=$slice_views \
    SKEW_OUT=$work/clock_skew_late_slice openroad -no_init -no_splash -exit scripts/clock_skew.tcl >"$log" 2>&1
  expect_fail clock_skew_late_slice "$log" $? \
    'slow top alone, u_slice0/clk at [5-9][0-9][0-9]\.' \
    'FAIL slow both levels, .* farthest [2-9][0-9][0-9]\.[0-9] ps from the mean'
fi

# One slice moved off its planned place; the floorplan check ends with its
# own verdict line, so its failure is judged here
echo "cases: floorplan_top_moved_slice"
if make_case tests/cases/floorplan_top_moved_slice.tcl "$top_odb" "$work/floorplan_top_moved_slice.odb"; then
  log=$work/floorplan_top_moved_slice.log
  TOP_ODB=$work/floorplan_top_moved_slice.odb openroad -no_splash -exit scripts/check_floorplan_top.tcl >"$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && tail -n 1 "$log" | grep -q '^FLOORPLAN CHECK FAIL' && grep -q 'u_slice0.*not flush' "$log"; then
    echo "case floorplan_top_moved_slice: failed as expected, $(tail -n 1 "$log")"
  else
    echo "case floorplan_top_moved_slice: MISSED (exit $status), see $log"
    missed=$((missed + 1))
  fi
fi

# Placed slice with larger flops: the projection from placement must fail
echo "cases: floorplan_slice_large_flops"
if make_case tests/cases/floorplan_slice_large_flops.tcl "$slice_placed_odb" "$work/floorplan_slice_large_flops.odb"; then
  log=$work/floorplan_slice_large_flops.log
  CHECK_ODB=$work/floorplan_slice_large_flops.odb openroad -no_splash -exit scripts/check_floorplan_slice.tcl >"$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q '^FAIL utilization .* before the clock tree, .* projected' "$log" \
      && [ "$(grep -c '^FAIL' "$log")" -eq 1 ]; then
    echo "case floorplan_slice_large_flops: failed as expected, $(grep '^FAIL' "$log")"
  else
    echo "case floorplan_slice_large_flops: MISSED (exit $status), see $log"
    missed=$((missed + 1))
  fi
fi

# The slices' final abstract with a pin moved: the top's routed database
# must not take it (flow/bootes_agu/slice_abstract.tcl)
echo "cases: slice_abstract_pin_moved"
case_dir=$work/slice_abstract_pin_moved
rm -rf "$case_dir"
mkdir -p "$case_dir"
log=$case_dir/slice_abstract.log
if sed -f tests/cases/slice_abstract_pin_moved.sed "$slice_views/agu_slice.lef" > "$case_dir/agu_slice.lef" \
    && ! cmp -s "$slice_views/agu_slice.lef" "$case_dir/agu_slice.lef"; then
  ln -sf "$(realpath "$top_odb")" "$case_dir/top.odb"
  SCRIPTS_DIR=$FLOW_HOME/scripts RESULTS_DIR=$case_dir ECO_INPUT=top.odb ECO_SLICE_LEF=$case_dir/agu_slice.lef \
    openroad -no_init -no_splash -exit flow/bootes_agu/slice_abstract.tcl > "$log" 2>&1
  expect_fail slice_abstract_pin_moved "$log" $? "slice_abstract: pin rst_n differs" \
    "slice_abstract: 1 pins differ from the abstract that the top was routed with FAIL"
else
  echo "case slice_abstract_pin_moved: the sed script moved no pin in $slice_views/agu_slice.lef"
  missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
  echo "cases: $missed missed FAIL"
  exit 1
fi
echo "cases: every bad input failed its check PASS"
