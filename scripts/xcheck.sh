#!/bin/bash
# Four-state simulation of the RTL with the kit's own cell and SRAM models.
# Fails when a control output is X or Z at a clock edge once the resets have acted.
# Usage: scripts/xcheck.sh [RTL_DIRECTORY]   (default rtl, file names from design.json)
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/tb/xcheck
mkdir -p "$out"

for tool in iverilog vvp jq; do
  command -v "$tool" > /dev/null || { echo "xcheck: $tool not found"; exit 1; }
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for f in "${models[@]}"; do
  [ -f "$f" ] || { echo "xcheck: missing kit model $f"; exit 1; }
done

rtl=()
for f in $(jq -r '.files[]' design.json); do
  rtl+=("$rtl_dir/$(basename "$f")")
done
[ ${#rtl[@]} -gt 0 ] || { echo "xcheck: design.json lists no RTL files"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  "${rtl[@]}" tb/xcheck_tb.sv "${models[@]}" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | head -20
  echo "xcheck: FAIL (compile, see $out/compile.log)"
  exit 1
fi

timeout 120 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep "XCHECK" "$out/run.log"
if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$out/run.log" || [ "$(grep XCHECK "$out/run.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL (exit $status, see $out/run.log)"
  exit 1
fi
echo "xcheck: PASS"
