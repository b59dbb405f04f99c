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
      CORNERS="$corner" VIEW_SOURCE="$source_stage" VIEW_SDC="${VIEW_SDC:-3_place}" VIEW_DIR="$build/views" "$@"
  done
  exit 0
fi

echo "agu_slice: make $target into $build"
flow "$@" "$target"
