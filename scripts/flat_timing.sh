#!/usr/bin/env bash
# Flat timing of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [signoff|flow] [options]
  signoff              sign-off layouts and parasitics under build/signoff (default)
  flow                 the flow's final netlists and its one SPEF per level
  --top-netlist FILE   top netlist
  --slice-netlist FILE slice netlist
  --top-spef FILE      top parasitics, CORNER stands for the corner's name
  --slice-spef FILE    slice parasitics, read once for each copy
  --corners LIST       corners (default "SS TT FF")
  --modes LIST         modes (default "func shift")
  --out DIR            reports and logs (default build/flat_timing)
  --jobs N             sessions at a time, one thread each (default 6)
  --ideal-clocks       time with ideal clocks, for a layout without a tree;
                       such a run ends in FAIL, since it is no sign-off figure
EOF
}

# pick the layouts: the sign-off runs' or the flow's own
source=signoff
if [ $# -gt 0 ] && [[ $1 != -* ]]; then
  source=$1
  shift
fi
case $source in
  signoff)
    # The sign-off run writes its netlist with supply pins (final.pg.v).
    top_netlist=build/signoff/bootes_agu/layout/final.v
    slice_netlist=build/signoff/agu_slice/layout/final.v
    for level in bootes_agu agu_slice; do
      if [ ! -s build/signoff/$level/layout/final.v ] && [ -s build/signoff/$level/layout/final.pg.v ]; then
        if [ $level = bootes_agu ]; then
          top_netlist=build/signoff/$level/layout/final.pg.v
        else
          slice_netlist=build/signoff/$level/layout/final.pg.v
        fi
      fi
    done
    top_spef=build/signoff/bootes_agu/parasitics/CORNER.spef
    slice_spef=build/signoff/agu_slice/parasitics/CORNER.spef
    ;;
  flow)
    # The flow extracts one set of parasitics, which serves every corner.
    top_netlist=build/bootes_agu/results/6_final.v
    slice_netlist=build/agu_slice/results/6_final.v
    top_spef=build/bootes_agu/results/6_final.spef
    slice_spef=build/agu_slice/results/6_final.spef
    ;;
  *)
    usage
    echo "flat_timing: source is '$source', not signoff or flow"
    echo FAIL
    exit 1
    ;;
esac
corners="SS TT FF"
modes="func shift"
out=build/flat_timing
jobs=6
clocks=propagated
limit=${FLAT_TIMEOUT:-3600}

# read the options
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ] && [ "$1" != --ideal-clocks ] && [ "$1" != --help ]; then
    usage
    echo "flat_timing: $1 needs a value"
    echo FAIL
    exit 1
  fi
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --ideal-clocks) clocks=ideal; shift ;;
    --help) usage; exit 0 ;;
    *)
      usage
      echo "flat_timing: unknown option $1"
      echo FAIL
      exit 1
      ;;
  esac
done

# check the tools and every input before starting a session
if ! command -v sta >/dev/null 2>&1; then
  echo "flat_timing: sta is not installed"
  echo FAIL
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
  echo "flat_timing: FLOW_HOME does not hold the asap7 platform"
  echo FAIL
  exit 1
fi
missing=0
missing_spef=""
for file in "$top_netlist" "$slice_netlist"; do
  if [ ! -s "$file" ]; then
    echo "flat_timing: missing netlist $file"
    missing=1
  fi
done
for corner in $corners; do
  for file in "${top_spef//CORNER/$corner}" "${slice_spef//CORNER/$corner}"; do
    if [ ! -s "$file" ] && [[ " $missing_spef " != *" $file "* ]]; then
      echo "flat_timing: missing parasitics $file"
      missing_spef="$missing_spef $file"
      missing=1
    fi
  done
done
if [ $missing -ne 0 ]; then
  echo "flat_timing: no run without both netlists and both levels' parasitics at every corner"
  echo FAIL
  exit 1
fi
mkdir -p "$out"

# run one session for each corner and mode
echo "flat_timing: top $top_netlist, slice $slice_netlist"
echo "flat_timing: corners $corners, modes $modes, $clocks clocks, $jobs sessions at a time, logs in $out"
started=$(date +%s)
running=0
for corner in $corners; do
  for mode in $modes; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "flat_timing: starting $corner $mode"
    (
      export FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_ROOT=$PWD FLAT_CLOCKS=$clocks
      export FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist
      export FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_SLICE_SPEF=${slice_spef//CORNER/$corner}
      export FLAT_REPORT=$out/$corner.$mode.rpt
      timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        >"$out/$corner.$mode.log" 2>&1
      status=$?
      if [ $status -eq 124 ]; then
        echo "flat_timing: $corner $mode timed out after $limit s"
      fi
      echo "flat_timing: finished $corner $mode (exit $status)"
    ) &
    running=$((running + 1))
  done
done
wait

# gather each session's figures
status=0
worst_setup=""
worst_hold=""
echo
printf '%-6s %-6s %11s %12s %11s %12s %8s  %s\n' corner mode setup_wns setup_tns hold_wns hold_tns seconds result
for corner in $corners; do
  for mode in $modes; do
    log=$out/$corner.$mode.log
    line=$(grep -E "^flat_timing: result $corner $mode " "$log" 2>/dev/null | tail -n 1)
    if [ -z "$line" ]; then
      printf '%-6s %-6s %11s %12s %11s %12s %8s  %s\n' "$corner" "$mode" - - - - - "FAIL, no result in $log"
      grep -E "FAIL|Error|error" "$log" 2>/dev/null | head -n 3 | sed 's/^/    /'
      status=1
      continue
    fi
    read -r _ _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns _ seconds result <<<"$line"
    printf '%-6s %-6s %11s %12s %11s %12s %8s  %s\n' "$corner" "$mode" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$seconds" "$result"
    if [ "$result" != PASS ]; then
      status=1
    fi
    if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup_wns < ${worst_setup%% *}) }"; then
      worst_setup="$setup_wns ps at $corner $mode"
    fi
    if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold_wns < ${worst_hold%% *}) }"; then
      worst_hold="$hold_wns ps at $corner $mode"
    fi
  done
done
echo "flat_timing: slack in ps; worst crossing paths and full reports in $out"
echo "flat_timing: $(( $(date +%s) - started )) s in all"

echo "flat_timing: worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}"

# An ideal-clock run only rehearses the script.
if [ "$clocks" = ideal ]; then
  echo "flat_timing: ideal clocks, so this run is no sign-off figure"
  status=1
fi
if [ $status -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
