#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh  Four-state reset check of the chip in Icarus
# ============================================================================
set -euo pipefail

out=build/xcheck
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Kit models: cells with their primitives, pads and the SRAMs' functional view
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv $files \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "XCHECK FAIL: the bench does not build"; exit 1; }

timeout 300 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"

# Only a PASS line with no FAIL line passes
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "XCHECK PASS" "$out/run.log"; then
  echo "XCHECK FAIL: see $out/run.log"
  exit 1
fi
