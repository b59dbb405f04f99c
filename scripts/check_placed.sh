#!/usr/bin/env bash
# Placed database checks, through the flow's environment
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
odb=${2:?placed database}
sdc=${3:?constraints}
log=build/$level/logs/check_placed.log

echo "check_placed: $level"
CHECK_ODB=$odb CHECK_SDC=$sdc "flow/run_$level.sh" run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed >/dev/null 2>&1
if [ ! -s "$log" ]; then
  echo "check_placed: FAIL, no log at $log"
  exit 1
fi

# constraints that match nothing, and any warning or error after the libraries
status=0
if sed -n '/^check_placed: constraints/,$p' "$log" | grep -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^Error' ; then
  echo "check_placed: FAIL, the tools reported the lines above"
  status=1
fi
grep -E '^(pass|FAIL|checked|  )' "$log"
if ! grep -q '^check_placed: PASS' "$log"; then
  echo "check_placed: FAIL"
  exit 1
fi
exit $status
