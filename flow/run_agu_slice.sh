#!/usr/bin/env bash
# Run the agu_slice partition flow into build/agu_slice
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SLICE_BUILD:-build/agu_slice}
target=${1:-place}
shift || true

flow() {
  make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG=flow/agu_slice/config.mk \
    WORK_HOME="$build" \
    RESULTS_DIR="$build/results" \
    LOG_DIR="$build/logs" \
    REPORTS_DIR="$build/reports" \
    OBJECTS_DIR="$build/objects" \
    "$@"
}

mkdir -p "$build"

# abstract and timing views, one session for each corner
if [ "$target" = views ]; then
  source_stage=${VIEW_SOURCE:-3_place}
  for corner in slow typical fast; do
    echo "agu_slice: $corner view from $source_stage into $build/views"
    flow run RUN_SCRIPT=flow/agu_slice/views.tcl RUN_LOG_NAME_STEM="views_$corner" \
      CORNERS="$corner" VIEW_SOURCE="$source_stage" VIEW_SDC="${VIEW_SDC:-flow/sdc/agu_slice_func.sdc}" VIEW_DIR="${VIEW_DIR:-$build/views}" "$@"
  done
  exit 0
fi

# global route of the placed design, for judging congestion and wire delay
if [ "$target" = grt ]; then
  echo "agu_slice: global route of 3_place into $build"
  flow run RUN_SCRIPT=flow/agu_slice/global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt "$@"
  exit 0
fi

# repair on the routed database, then the final report, views' sources and
# GDS again from its result (flow/common/eco_repair.tcl)
if [ "$target" = eco ]; then
  eco=$build/reports/eco
  echo "agu_slice: repair on the routed database in $build, figures in $eco"
  flow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
    ECO_INPUT=5_route.odb ECO_SPEF="$eco/input.spef" ECO_LABEL=before ECO_REPORT="$eco" "$@"
  flow run RUN_SCRIPT=flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_REPORT="$eco" "$@"
  flow do-6_report do-gds "$@"
  flow run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_after \
    ECO_INPUT=6_final.odb ECO_SPEF="$eco/output.spef" ECO_LABEL=after ECO_REPORT="$eco" "$@"
  exit 0
fi

# a script of its own on the results, which it must not touch
if [ "$target" = run ]; then
  flow run "$@"
  exit 0
fi

# date results forward where their inputs are unchanged
source flow/common/stamps.sh
slice_rtl=$(awk '/^SLICE_RTL/ { on = 1; sub(/^SLICE_RTL *=/, "") } on { line = $0; sub(/\\$/, "", line); print line; if ($0 !~ /\\$/) exit }' flow/agu_slice/config.mk)
synth_inputs=($(printf 'rtl/%s ' $slice_rtl) flow/sdc/agu_slice_*.sdc flow/agu_slice/config.mk)
place_inputs=(flow/agu_slice/{plan,macros,pins,pdn,band_fence,post_global_place,fastroute}.tcl
              flow/common/{scan_swap,scan_stitch,scan_enable_repair,tapcell,pins,legalize,place_repair,report_timing,set_rc}.tcl)
final_inputs=(flow/common/{pre_cts,post_cts,clock_leaf,post_global_route}.tcl flow/agu_slice/pre_global_route.tcl)
stamps_restore "$build"

# A stage's stamp is kept even when a later stage fails or is stopped
trap 'stamps_save "$build"' EXIT

echo "agu_slice: make $target into $build"
flow "$@" "$target"
