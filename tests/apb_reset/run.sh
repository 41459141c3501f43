#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  APB reset simulation of toe in Verilator
# -----------------------------------------------------------------------------
set -euo pipefail
out="${1:-build/apb_reset}"
jobs="${2:-4}"
mkdir -p "$out"

# RTL of design.json, kit SRAM models and the clock gate model
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tests/scan/sg13g2_slgcp_1.v
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --build-jobs "$jobs" --Mdir "$out/obj" --top-module toe_apb_reset_tb -o apb_reset -Irtl \
  "${models[@]}" $rtl tb/toe_tb_pkg.sv tests/apb_reset/toe_apb_reset_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "APB RESET FAIL: compile"; exit 1; }
"$out/obj/apb_reset" > "$out/run.log" 2>&1 || true
grep -E "^APB RESET" "$out/run.log" | tail -60
grep -q "^APB RESET PASS" "$out/run.log" && ! grep -q "^APB RESET FAIL" "$out/run.log"
