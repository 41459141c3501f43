#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  scan shift simulation of a toe netlist in Icarus
# -----------------------------------------------------------------------------
set -euo pipefail
netlist="${1:?usage: run.sh NETLIST [OUT]}"
out="${2:-build/ownchecks/scan}"
here="$(cd "$(dirname "$0")" && pwd)"
[ -f "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Cell models from Liberty
# The kit's UDP models update Q in the active region, so a flop behind a clock
# gate samples its neighbor's new value at zero delay. The models that
# read_liberty builds assign Q with a nonblocking assignment. opt_clean drops
# their unused QN flop, which halves the run time.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; opt_clean -purge; write_verilog -noattr $out/cells.v" \
  || { echo "SCAN FAIL: read_liberty"; exit 1; }

# Chains traced in the netlist
traced=0
python3 "$here/scan_chains.py" "$netlist" --setup "$out/toe_scan_setup.vh" > "$out/trace.log" || traced=$?
cat "$out/trace.log"

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$out/cells.v"
  "$here/sg13g2_slgcp_1.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

iverilog -g2012 -DFUNCTIONAL -I "$out" -o "$out/scan.vvp" -s toe_scan_tb \
  "$here/toe_scan_tb.v" "$netlist" "${models[@]}" 2> "$out/compile.log" \
  || { head -20 "$out/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || true
grep -E "^(SCAN|FIGURE)" "$out/run.log" || { tail -5 "$out/run.log"; echo "SCAN FAIL: no result"; exit 1; }
[ "$traced" -eq 0 ] || { echo "SCAN FAIL: a chain could not be traced in the netlist"; exit 1; }
grep -E "^SCAN (PASS|FAIL)" "$out/run.log" | tail -1 | grep -q "^SCAN PASS"
