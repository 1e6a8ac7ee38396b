#!/bin/bash
set -u

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST CHAIN_FILE"
  exit 1
fi
netlist=$(realpath -e "$1") || { echo "scan_shift: FAIL (no netlist $1)"; exit 1; }
chain_file=$(realpath -e "$2") || { echo "scan_shift: FAIL (no chain file $2)"; exit 1; }
cd "$(dirname "$0")/.."
out=${SCAN_SHIFT_DIR:-build/scan/shift}
mkdir -p "$out"

for tool in verilator yosys timeout; do
  command -v "$tool" > /dev/null || { echo "scan_shift: FAIL ($tool not found)"; exit 1; }
done

# CELL MODELS
# The kit's cell models build in Verilator, but their sequential primitives never capture
# there, and in Icarus a clock tree makes flops lose bits at zero delay. The cells are therefore
# built from the kit's Liberty by read_liberty, which leaves out the clock gate. Its model is
# in the testbench. The SRAM model is the kit's own.
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for f in "$liberty" "${sram[@]}"; do
  [ -f "$f" ] || { echo "scan_shift: FAIL (missing kit file $f)"; exit 1; }
done
start=$(date +%s)
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^module sg13g2_sdfrbpq_1" "$out/cells.v"; then
  echo "scan_shift: FAIL (cell models, see $out/cells.log)"
  exit 1
fi

# CHAIN LENGTHS
# Every line is: index clock length flop..., and the eight chains must all be present.
plusargs=()
declare -A seen
while read -r index clock length names; do
  [ -z "$index" ] && continue
  count=$(wc -w <<< "$names")
  if ! [[ "$index" =~ ^[0-7]$ && "$length" =~ ^[1-9][0-9]*$ ]] || [ "$count" -ne "$length" ] || [ -n "${seen[$index]:-}" ]; then
    echo "scan_shift: FAIL (unparsed line for chain '$index' in $chain_file)"
    exit 1
  fi
  seen[$index]=1
  plusargs+=("+length$index=$length")
  echo "chain $index on $clock: $length flops"
done < "$chain_file"
if [ ${#seen[@]} -ne 8 ]; then
  echo "scan_shift: FAIL ($chain_file lists ${#seen[@]} chains, not 8)"
  exit 1
fi

# BUILD AND RUN
rm -rf "$out/obj"
verilator --binary --timing -j 4 -Mdir "$out/obj" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  tb/scan_shift_tb.sv "$out/cells.v" "$netlist" "${sram[@]}" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vscan_shift_tb" ]; then
  grep "%Error" "$out/build.log" | head -20
  echo "scan_shift: FAIL (build, see $out/build.log)"
  exit 1
fi
built=$(date +%s)

timeout 600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep "^SCAN" "$out/run.log"
echo "build $((built - start)) s, shift $((finished - built)) s"
if [ $status -ne 0 ] || [ "$(grep "^SCAN" "$out/run.log" | tail -n 1)" != "SCAN PASS" ]; then
  echo "scan_shift: FAIL (exit $status, see $out/run.log)"
  exit 1
fi
echo "scan_shift: PASS"
