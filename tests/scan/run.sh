#!/usr/bin/env bash
# Scan shift simulation on the placed netlist
#
# tests/scan/run.sh            netlist from build/place/4_place.odb, every chain
# tests/scan/run.sh --cut C:N  chain C alone, with the link into its flop N cut, in build/scan/cut/
# tests/scan/run.sh --bad      the same as --cut 6:50, in build/scan/bad/
set -euo pipefail
cd "$(dirname "$0")/../.."

db=${SCAN_DB:-build/place/4_place.odb}
report=${SCAN_REPORT:-build/place/reports/scan_chains.txt}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/scan
cut=""
only=()
if [[ ${1:-} == --cut ]]; then
  cut=$2
  only=("+chain=${cut%%:*}")
  out=build/scan/cut
elif [[ ${1:-} == --bad ]]; then
  cut=6:50
  only=("+chain=6")
  out=build/scan/bad
fi
mkdir -p "$out"

for file in "$db" "$report" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [[ -f $file ]] || { echo "scan: missing $file"; exit 1; }
done

# write the gate netlist
echo "scan: netlist from $db"
SCAN_DB=$db SCAN_NETLIST=$out/beamdemod.v SCAN_CUT=$cut \
  ${OPENROAD:-openroad} -no_init -exit tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; echo "scan: netlist failed"; exit 1; }
grep '^scan netlist:' "$out/netlist.log"

# take the chain lengths from the stitching report
lengths=()
while read -r chain clock flops rest; do
  [[ $chain =~ ^[0-7]$ ]] && lengths+=("+length$chain=$flops")
done < "$report"
if (( ${#lengths[@]} != 8 )); then
  echo "scan: $report lists ${#lengths[@]} chains, not 8"
  exit 1
fi
echo "scan: chain lengths ${lengths[*]}"

# compile with the kit's functional cell models
echo "scan: compiling"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/scan.vvp" -s scan_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v "$out/beamdemod.v" tests/scan/scan_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "scan: compile failed"; exit 1; }
echo "scan: compiled in $((SECONDS - start)) s"

# shift every chain
start=$SECONDS
status=0
vvp -n "$out/scan.vvp" "${lengths[@]}" "${only[@]}" 2>&1 | tee "$out/sim.log" || status=$?
echo "scan: simulated in $((SECONDS - start)) s"
if (( status )) || ! grep -q '^scan: PASS' "$out/sim.log"; then
  echo "scan: FAIL"
  exit 1
fi
