#!/usr/bin/env bash
# Run the bootes_agu top-level flow into build/bootes_agu
set -euo pipefail
cd "$(dirname "$0")/.."

build=${TOP_BUILD:-build/bootes_agu}
target=${1:-place_repair_timing}
shift || true

mkdir -p "$build"

# Threads: fixed, since a run repeats exactly only at one count. Twelve
# from top run 23 on, which leaves three cores beside a detailed route.
cores=${TOP_CORES:-12}

# Time the slices against their input budgets rather than the slack their
# timing views leave, so that the top takes no more of the period at a slice
# pin than the slice is built for (top run 24: 57% at the write inputs
# against 50%). A placed slice's views carry no insertion delay, so they
# are used as they are.
slice_views=${SLICE_VIEW_DIR:-build/agu_slice/views}
if [ -z "${SLICE_LIB_SLOW:-}${SLICE_LIB_FAST:-}" ] && [ -s "$slice_views/agu_slice_slow.insertion" ]; then
  budget_views=$build/budget_views
  mkdir -p "$budget_views"
  uncertainty() {
    sed -n "s/^set_clock_uncertainty -$1 \([0-9.]*\) .*/\1/p" flow/sdc/bootes_agu_func.sdc | head -n 1
  }
  python3 flow/bootes_agu/budget_view.py --check setup --uncertainty "$(uncertainty setup)" \
    --lib "$slice_views/agu_slice_slow.lib" --insertion "$slice_views/agu_slice_slow.insertion" \
    --sdc flow/sdc/agu_slice_func.sdc --out "$budget_views/agu_slice_slow.lib"
  python3 flow/bootes_agu/budget_view.py --check hold --uncertainty "$(uncertainty hold)" \
    --lib "$slice_views/agu_slice_fast.lib" --insertion "$slice_views/agu_slice_fast.insertion" \
    --sdc flow/sdc/agu_slice_func.sdc --out "$budget_views/agu_slice_fast.lib"
  # the tree steps read the insertion delay beside the views
  cp "$slice_views"/agu_slice_*.insertion "$budget_views"/
  export SLICE_LIB_SLOW=$budget_views/agu_slice_slow.lib
  export SLICE_LIB_FAST=$budget_views/agu_slice_fast.lib
else
  echo "bootes_agu: slice views without insertion delay or given outright, no budget views"
fi

# a script of its own on the results, which it must not touch
if [ "$target" = run ]; then
  set -- run "$@"
  target=
fi

# global route of the placed design, for judging congestion and wire delay
if [ "$target" = grt ]; then
  set -- run RUN_SCRIPT=flow/bootes_agu/global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt "$@"
  target=
fi

topflow() {
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/bootes_agu/config.mk WORK_HOME="$build" \
    RESULTS_DIR="$build/results" LOG_DIR="$build/logs" REPORTS_DIR="$build/reports" \
    OBJECTS_DIR="$build/objects" NUM_CORES=$cores PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= "$@"
}

# repair on the routed database, then the final report and GDS again from
# its result (flow/common/eco_repair.tcl), rerouting only the changed nets
if [ "$target" = eco ]; then
  eco=$build/reports/eco
  echo "bootes_agu: repair on the routed database in $build, figures in $eco"
  topflow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
    ECO_INPUT=5_route.odb ECO_SPEF="$eco/input.spef" ECO_LABEL=before ECO_REPORT="$eco" "$@"
  # With ECO_SKIP_CLEAN=1 the pass is left out when the routed database has
  # no setup, hold, slew or capacitance miss: top run 24's routed database
  # had none, and its pass stopped in the router on a register pin with no
  # access point (DRT-1231), with or without a free site beside each new cell
  if [ "${ECO_SKIP_CLEAN:-0}" = 1 ]; then
    before=$build/logs/5_4_eco_before.log
    lines=$(grep -c '^eco: before' "$before" || true)
    if [ "$lines" -lt 3 ]; then
      echo "bootes_agu: no figures in $before"
      exit 1
    fi
    if ! grep -E '^eco: before (slow|fast): setup WNS -|^eco: before (slow|fast): .*hold WNS -' "$before" >/dev/null &&
       grep -E '^eco: before: 0 slew, 0 capacitance misses' "$before" >/dev/null; then
      echo "bootes_agu: the routed database has no miss, repair pass left out (ECO_SKIP_CLEAN)"
      grep '^eco: before' "$before"
      exit 0
    fi
  fi
  # The router can stop on a pin with no access point among the kept wires
  # (DRT-1231; top runs 24 and 25), on a net that the repair had not
  # touched. The pass then runs again with that net's wires taken off as
  # well, as 'signoff help closing' advises, up to ECO_PIN_TRIES times, and
  # after that with every signal wire taken off and routed from the kept
  # guides.
  tries=${ECO_PIN_TRIES:-4}
  log=$build/logs/5_5_eco.log
  pins=$eco/no_access_pins.txt
  mkdir -p "$eco"
  # ECO_PINS_FROM: such pins met by an earlier pass on the same database
  if [ -n "${ECO_PINS_FROM:-}" ]; then
    cp "$ECO_PINS_FROM" "$pins.from"
    mv "$pins.from" "$pins"
  else
    : > "$pins"
  fi
  attempt=0
  while :; do
    rm -f "$log"
    topflow run RUN_SCRIPT=flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_REPORT="$eco" \
      ECO_REROUTE=changed ECO_REROUTE_PINS_FILE="$pins" "$@" || true
    if grep -q '^eco: wrote' "$log"; then
      break
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
      echo "bootes_agu: the repair pass wrote no database, see $log"
      exit 1
    fi
    attempt=$((attempt + 1))
    mv "$log" "$build/logs/5_5_eco_changed_$attempt.log"
    if [ "$attempt" -ge "$tries" ]; then
      echo "bootes_agu: DRT-1231 after $attempt attempts, routed again from the kept guides"
      rm -f "$log"
      topflow run RUN_SCRIPT=flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_REPORT="$eco" ECO_REROUTE=guides "$@" || true
      if ! grep -q '^eco: wrote' "$log"; then
        echo "bootes_agu: the repair pass wrote no database, see $log"
        exit 1
      fi
      break
    fi
    echo "bootes_agu: DRT-1231 at $pin, its net routed again as well (attempt $((attempt + 1)))"
    printf '%s\n' "$pin" >> "$pins"
  done
  topflow do-6_report do-gds "$@"
  topflow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_after \
    ECO_INPUT=6_final.odb ECO_SPEF="$eco/output.spef" ECO_LABEL=after ECO_REPORT="$eco" "$@"
  exit 0
fi

# the slices' final abstract into the top's routed database
# (flow/bootes_agu/slice_abstract.tcl), then the final report and GDS again
# from its result when it changed anything
if [ "$target" = abstract ]; then
  log=$build/logs/6_abstract.log
  rm -f "$log"
  topflow run RUN_SCRIPT=flow/bootes_agu/slice_abstract.tcl RUN_LOG_NAME_STEM=6_abstract \
    ECO_INPUT=6_final.odb ECO_SLICE_LEF="${SLICE_FINAL_LEF:-build/agu_slice/views/agu_slice.lef}" "$@" || true
  if grep -q '^slice_abstract: unchanged' "$log"; then
    exit 0
  fi
  if ! grep -q '^slice_abstract: wrote' "$log"; then
    echo "bootes_agu: the slices' abstract was not taken, see $log"
    exit 1
  fi
  topflow do-6_report do-gds "$@"
  exit 0
fi

# clock slew at the typical corner by threshold swaps of the clock pins'
# drivers (flow/bootes_agu/eco_clock_slew.tcl), on the parasitics of the
# swaps' final extraction, then the final report and GDS again
if [ "$target" = clock_slew ]; then
  log=$build/logs/6_clock_slew.log
  rm -f "$log"
  topflow run RUN_SCRIPT=flow/bootes_agu/eco_clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew \
    ECO_INPUT=6_final.odb ECO_SPEF_IN="$build/reports/eco_vt/output.spef" CORNERS=typical \
    TYPICAL_LIB_FILES="\$(TC_NLDM_LIB_FILES) $slice_views/agu_slice_typical.lib views/core_pll/core_pll_tt.lib" "$@" || true
  if grep -q '^clock_slew: unchanged' "$log"; then
    exit 0
  fi
  if ! grep -q '^clock_slew: wrote' "$log"; then
    echo "bootes_agu: the clock slew step wrote no database, see $log"
    exit 1
  fi
  topflow do-6_report do-gds "$@"
  exit 0
fi

# threshold-voltage swaps on the final database (flow/common/eco_vt.tcl),
# which change no outline or pin, then the final report and GDS again
if [ "$target" = vt ]; then
  eco=$build/reports/eco_vt
  echo "bootes_agu: threshold-voltage swaps on the final database in $build, figures in $eco"
  topflow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_vt_before \
    ECO_INPUT=6_final.odb ECO_SPEF="$eco/input.spef" ECO_LABEL=before ECO_REPORT="$eco" "$@"
  topflow run RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_vt \
    ECO_INPUT=6_final.odb ECO_SPEF_IN="$eco/input.spef" ECO_REPORT="$eco" "$@"
  topflow do-6_report do-gds "$@"
  topflow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_vt_after \
    ECO_INPUT=6_final.odb ECO_SPEF="$eco/output.spef" ECO_LABEL=after ECO_REPORT="$eco" "$@"
  exit 0
fi

# date results forward where their inputs are unchanged
source flow/common/stamps.sh
# Synthesis reads the slice's abstract into its database, and the later
# stages keep that copy (top run 25 kept one that synthesis had read from an
# earlier view of the slice), so the abstract is an input of synthesis.
synth_inputs=(rtl/*.sv flow/sdc/bootes_agu_*.sdc flow/bootes_agu/config.mk "$slice_views"/agu_slice.lef)
place_inputs=(flow/bootes_agu/{geometry,macros,pdn,pins,supply,spine_thin,post_global_place}.tcl
              flow/common/{scan_swap,scan_stitch,scan_enable_repair,report_timing,report_paths,set_rc}.tcl
              views/core_pll/* "$slice_views"/agu_slice.lef "$slice_views"/agu_slice_*.lib
              flow/bootes_agu/budget_view.py flow/sdc/agu_slice_func.sdc)
# A placed slice's views carry no insertion delay; the tree step asks for it.
final_inputs=(flow/common/{pre_cts,post_cts,clock_leaf,legalize,post_global_route}.tcl flow/bootes_agu/{pre_cts,gate_clone,post_cts,clock_spread,clock_trunk,gate_taps,leaf_split,leaf_balance}.tcl
              $(ls "$slice_views"/agu_slice_*.insertion 2>/dev/null || true))
if [ "$target" != "" ]; then
  stamps_restore "$build"
  # a stage's stamp is kept even when a later stage fails or is stopped
  trap 'stamps_save "$build"' EXIT
fi

# The flow's final report runs its own IR analysis, which stops on M8 and M9
# having no resistance in the platform (PSM-0021). The drop is measured by
# scripts/ir_split.sh, which gives them values, and by the sign-off's ir
# check, so the report's analysis is left out.
echo "bootes_agu: make ${target:-$1} into $build"
make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG=flow/bootes_agu/config.mk \
  WORK_HOME="$build" \
  RESULTS_DIR="$build/results" \
  LOG_DIR="$build/logs" \
  REPORTS_DIR="$build/reports" \
  OBJECTS_DIR="$build/objects" \
  NUM_CORES=$cores \
  PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
  "$@" $target
