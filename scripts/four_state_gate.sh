#!/usr/bin/env bash
# Four-state simulation of the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/four_state_gate.sh [--slice NETLIST] [--top NETLIST] [--eco PATCH]... [--case SED]"
slice_netlist=build/agu_slice/results/6_final.v
top_netlist=build/bootes_agu_eco/results/6_final.v
eco_patches=""
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --slice) slice_netlist=${2:?$usage}; shift 2 ;;
    --top) top_netlist=${2:?$usage}; shift 2 ;;
    --eco) eco_patches="$eco_patches ${2:?$usage}"; shift 2 ;;
    --case) case_file=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
eco_patches=${eco_patches:-eco/reg_crossing.patch}

out=${SIM_BUILD:-build/sim}/four_state_gate
timeout_s=${SIM_TIMEOUT:-3600}
kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
models="views/sram/fakeram_256x128.sv views/sram/fakeram7_256x32.sv views/core_pll/core_pll_model.sv"

fail() {
  echo "four_state_gate: $*"
  echo "FAIL"
  exit 1
}

# check tools, models and netlists
for tool in iverilog vvp python3 timeout patch stdbuf sed cmp; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done
version=$(iverilog -V 2>/dev/null | head -1 | grep -oE 'version [0-9]+' | grep -oE '[0-9]+')
[ -n "$version" ] || fail "iverilog gives no version"
[ "$version" -ge 13 ] || fail "iverilog is Icarus $version, the models need Icarus 13 or later"
echo "four_state_gate: $(iverilog -V 2>/dev/null | head -1)"
[ -d "$kit" ] || fail "no ASAP7 cell models in $kit"
for file in $models tb/agu_pll_pkg.sv tb/four_state_tb.sv scripts/scan_chains.py; do
  [ -s "$file" ] || fail "no $file"
done
[ -s "$slice_netlist" ] || fail "no slice netlist $slice_netlist"
[ -s "$top_netlist" ] || fail "no top netlist $top_netlist"
for patch_file in $eco_patches; do
  [ -s "$patch_file" ] || fail "no patch $patch_file"
done

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Patch a copy of the sources, so that the bench is the one that goes with the ECO's netlist.
src=$out/src
mkdir -p "$src"
cp -r rtl tb designs "$src"/
for patch_file in $eco_patches; do
  echo "four_state_gate: applying $patch_file to a copy in $src"
  patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$src" < "$patch_file" > "$out/patch.log" 2>&1 || {
    cat "$out/patch.log"
    fail "patch $patch_file does not apply"
  }
done

# Edit a copy of the top netlist, to run a broken design on purpose.
if [ -n "$case_file" ]; then
  [ -s "$case_file" ] || fail "no case $case_file"
  sed -f "$case_file" "$top_netlist" > "$out/top_case.v" || fail "case $case_file does not apply"
  cmp -s "$top_netlist" "$out/top_case.v" && fail "case $case_file changes nothing in $top_netlist"
  echo "four_state_gate: case $case_file changes $top_netlist:"
  diff "$top_netlist" "$out/top_case.v" | grep -E '^[<>]'
  top_netlist=$out/top_case.v
fi

# Write cell models from the kit, renamed for each threshold voltage. Their
# flops switch 10 ps after the clock, so a flop on a deeper leaf of a
# zero-delay clock tree still captures the old value of its neighbour.
echo "four_state_gate: writing cell models for $slice_netlist and $top_netlist"
python3 scripts/scan_chains.py models --kit "$kit" --out "$out/cells.v" --skip fakeram_256x128 \
  --skip fakeram7_256x32 --skip core_pll "$slice_netlist" "$top_netlist" || fail "cells without a model"
echo '`timescale 1ns/1ps' > "$out/timescale.v"

# judged outputs
echo "four_state_gate: judged every core cycle: noc_wr_ready, tok_ready, tile_valid (handshakes)"
echo "four_state_gate: judged while tile_valid is high: tile_mask, tile_end, tile_last, tile_error (beat flags)"
echo "four_state_gate: judged every fabric cycle: ahb_hreadyout, ahb_hresp (AHB response), core_clk_out (clock)"
echo "four_state_gate: judged low in core reset: noc_wr_ready, tok_ready, tile_valid"
echo "four_state_gate: judged at the pins of u_slice0 to u_slice3: sc_ret_valid, dr_valid, st_* every core cycle," \
  "sc_ret_ok, sc_ret_tile, dr_error with their valid"
echo "four_state_gate: not judged: tile_data, tile_exp, ahb_hrdata, wt_out (data buses)," \
  "scan_out (the chains' last flops, data in func mode, counted only)"

echo "four_state_gate: compiling the bench against the netlists, SRAM and PLL models"
timeout "$timeout_s" iverilog -g2012 -DGATE_LEVEL -o "$out/four_state_gate.vvp" -s four_state_tb "$out/timescale.v" \
  "$src/tb/agu_pll_pkg.sv" "$slice_netlist" "$top_netlist" "$out/cells.v" $models "$src/tb/four_state_tb.sv" \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v -e 'warning:' -e 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -20
  [ $status -eq 124 ] && fail "compilation timed out after $timeout_s s"
  fail "the bench does not compile against the netlists"
fi
echo "four_state_gate: compiled in $((SECONDS - start)) s"

# Stream the bench's lines as it runs. vvp buffers a redirected stdout, so
# it runs under stdbuf.
echo "four_state_gate: simulating power-up, core reset, PLL unlock and fabric reset in traffic"
sim_start=$SECONDS
timeout "$timeout_s" stdbuf -oL vvp -n "$out/four_state_gate.vvp" 2>&1 | tee "$out/four_state_gate.log" |
  grep --line-buffered -vE '^(VCD|.*\$finish)'
status=${PIPESTATUS[0]}
echo "four_state_gate: simulation took $((SECONDS - sim_start)) s"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_s s"
[ $status -eq 0 ] || fail "vvp exited with $status"

# figures from the bench
figure() {
  grep -E "^FIGURE four_state_$1 " "$out/four_state_gate.log" | tail -1 | awk '{print $3}'
}
ports=$(figure ports)
unknown=$(figure unknown)
core_cycles=$(figure core_cycles)
fab_cycles=$(figure fab_cycles)
slice_outputs=$(figure slice_outputs)
[ -n "$ports" ] && [ -n "$unknown" ] && [ -n "$core_cycles" ] && [ -n "$fab_cycles" ] && [ -n "$slice_outputs" ] ||
  fail "no figures in $out/four_state_gate.log"
bits=$(grep -E '^FIGURE four_state_ports ' "$out/four_state_gate.log" | grep -oE '[0-9]+ bits')
scan_out=$(grep -E '^FIGURE four_state_scan_out_unknown ' "$out/four_state_gate.log" | tail -1 | cut -d' ' -f3-)
[ -n "$scan_out" ] || fail "no scan_out figure in $out/four_state_gate.log"
echo "four_state_gate: $ports control outputs of bootes_agu judged ($bits) and $slice_outputs at the slice pins," \
  "$unknown unknown samples, $core_cycles core and $fab_cycles fabric cycles checked"
echo "four_state_gate: scan_out unknown in $scan_out, not judged"

# name each signal found unknown, with the time and phase of its first unknown sample
named=$(grep -cE '^\[[0-9.]+ ns\] unknown: ' "$out/four_state_gate.log")
grep -E '^\[[0-9.]+ ns\] unknown: ' "$out/four_state_gate.log" |
  sed -E 's/^\[([0-9.]+) ns\] unknown: (.*)$/four_state_gate: \2 unknown from \1 ns/'
[ "$unknown" -eq 0 ] || [ "$named" -gt 0 ] || fail "$unknown unknown samples, none of them named"
echo "four_state_gate: took $((SECONDS - start)) s"

result=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$out/four_state_gate.log" | tail -1)
[ -n "$result" ] || fail "the bench gave no result"
[ "$result" = "FOUR_STATE PASS" ] || fail "${result#FOUR_STATE FAIL }"
[ "$unknown" -eq 0 ] || fail "the bench passed with $unknown unknown samples"
echo "four_state_gate: no control output unknown after reset"
echo "PASS"
