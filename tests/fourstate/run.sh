#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  four-state reset simulation of a toe netlist in Icarus
# -----------------------------------------------------------------------------
set -euo pipefail
netlist="${1:?usage: run.sh NETLIST [OUT]}"
out="${2:-build/fourstate}"
[ -f "$netlist" ] || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Kit models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s toe_fourstate_tb \
  tests/fourstate/toe_fourstate_tb.v "$netlist" "${models[@]}" 2> "$out/compile.log" \
  || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }
vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -E "^FOURSTATE" | tail -5
grep -q "^FOURSTATE PASS" "$out/run.log"
