#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh  Scan shift flush of a final netlist in Icarus
# ============================================================================
set -uo pipefail

# Exit 1 when the chains fail the check, 2 when the check cannot run
abort() {
  echo "SCAN FAIL: $*"
  exit 2
}

netlist=${1:-build/flow/14_final.v}
report=${2:-$(dirname "$netlist")/reports/10_scan_chains.txt}
out=${SCAN_BUILD:-build/scan}
[[ -n ${PDK_ROOT:-} ]] || abort "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$netlist" "$report" "${models[@]}" tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v; do
  [[ -s $file ]] || abort "missing $file"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || abort "Icarus Verilog is not installed"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chain lengths from the stitching report
# ----------------------------------------------------------------------------

# The header and one line for each of chains 0 to 3, nothing else
lengths=()
line_number=0
while IFS= read -r line || [[ -n $line ]]; do
  line_number=$((line_number + 1))
  read -r -a fields <<< "$line"
  if [[ $line_number -eq 1 ]]; then
    [[ "${fields[*]}" == "chain flops branch domain first last" ]] || abort "unexpected header in $report"
    continue
  fi
  [[ ${#fields[@]} -eq 0 ]] && continue
  [[ ${#fields[@]} -eq 6 && ${fields[0]} == "${#lengths[@]}" && ${fields[1]} =~ ^[1-9][0-9]*$ ]] ||
    abort "line $line_number of $report does not parse: $line"
  lengths+=("${fields[1]}")
done < "$report"
[[ ${#lengths[@]} -eq 4 ]] || abort "$report gives ${#lengths[@]} chains, not 4"

plusargs=()
for chain in 0 1 2 3; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done

# ----------------------------------------------------------------------------
# Netlist with delayed flops
# ----------------------------------------------------------------------------

# Every flop must go through a wrapper of scan_cells.v, or it races
flop_types=$(grep -oE '^ sg13g2_(s?df|dl[lh])[a-z0-9_]* ' "$netlist" | sort -u | tr -d ' ')
for type in $flop_types; do
  case $type in
    sg13g2_sdfrbpq_1 | sg13g2_sdfrbpq_2 | sg13g2_dllrq_1) ;;
    *) abort "no delayed model for $type" ;;
  esac
done
sed -E 's/^ sg13g2_sdfrbpq_([12]) / scan_sdfrbpq_\1 /' "$netlist" > "$out/netlist.v" || abort "cannot copy $netlist"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# The kit's specify blocks give many "ifnone" notes, which are ignored
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v "$out/netlist.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | tail -20; abort "the bench does not build"; }

# The flush of the final netlist takes about 500 s alone and over 600 s
# beside both sign-off runs, so the limit is 1,800 s
timeout 1800 vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep -E '^(chain|[0-3] )|^scan_out|^SCAN' "$out/run.log"
[[ $status -eq 0 ]] || abort "the simulation stopped with status $status, see $out/run.log"

# Only a PASS line with no FAIL line passes
if grep -q "SCAN FAIL" "$out/run.log" || ! grep -q "SCAN PASS" "$out/run.log"; then
  exit 1
fi
