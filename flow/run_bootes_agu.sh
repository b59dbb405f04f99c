#!/usr/bin/env bash
# Run the bootes_agu top-level flow into build/bootes_agu
set -euo pipefail
cd "$(dirname "$0")/.."

build=${TOP_BUILD:-build/bootes_agu}
target=${1:-place_repair_timing}
shift || true

mkdir -p "$build"

# global route of the placed design, for judging congestion and wire delay
if [ "$target" = grt ]; then
  set -- run RUN_SCRIPT=flow/bootes_agu/global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt "$@"
  target=
fi

echo "bootes_agu: make ${target:-$1} into $build"
make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG=flow/bootes_agu/config.mk \
  WORK_HOME="$build" \
  RESULTS_DIR="$build/results" \
  LOG_DIR="$build/logs" \
  REPORTS_DIR="$build/reports" \
  OBJECTS_DIR="$build/objects" \
  NUM_CORES=4 \
  "$@" $target
