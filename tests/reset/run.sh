#!/bin/bash
# Reset from an unknown state, on the netlist and the RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset}
netlist=${NETLIST:-$root/build/synth/beamdemod.v}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1
mkdir -p "$build"

# FUNCTIONAL selects the kit's models without timing checks, and UNIT_DELAY gives every flop 1 ns of
# clock-to-q, so that data never races the zero-delay gated clocks
rams="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
models="$cells/primitives.v $cells/sky130_fd_sc_hd.v $rams"
defines="-DFUNCTIONAL -DUNIT_DELAY=#1"

if [ ! -s "$netlist" ]; then
  echo "FAIL reset-sim: no netlist at $netlist (run make synth)"
  exit 1
fi

# With --bad, simulate a copy of the netlist in which reg_ack is left undriven
designs="netlist rtl"
if [ "${1:-}" = "--bad" ]; then
  build=$build/bad
  mkdir -p "$build"
  python3 - "$netlist" "$build/beamdemod.v" <<'SCRIPT' || { echo "FAIL reset-sim: bad input not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nmodule beamdemod(")
top, count = re.subn(r"\.reg_ack\(reg_ack\)", ".reg_ack()", text[start:])
if count != 1:
    sys.exit("reg_ack connection not found in the top")
open(sys.argv[2], "w").write(text[:start] + top)
SCRIPT
  netlist=$build/beamdemod.v
  designs=netlist
  echo "bad input: $netlist, reg_ack not driven"
fi

# Write the RTL as Yosys reads it, in plain Verilog that Icarus takes
if [ "$designs" != netlist ]; then
  echo "writing the RTL through Yosys"
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  if ! TMPDIR=/tmp yosys -p "read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v $rams;
      read_slang $files --top beamdemod; hierarchy -top beamdemod; proc; bwmuxmap; opt_clean;
      write_verilog -noattr $build/beamdemod_rtl.v" > "$build/yosys.log" 2>&1; then
    tail -5 "$build/yosys.log"
    echo "FAIL reset-sim: Yosys could not write the RTL (see $build/yosys.log)"
    exit 1
  fi
fi

status=0
figures=""
for design in $designs; do
  case $design in
    netlist) source=$netlist ;;
    rtl) source=$build/beamdemod_rtl.v ;;
  esac
  echo "building reset_tb on the $design ($source)"
  if ! iverilog -g2012 $defines -s reset_tb -o "$build/$design.vvp" $models "$source" tests/reset/reset_tb.sv \
      > "$build/$design.build.log" 2>&1; then
    tail -10 "$build/$design.build.log"
    echo "  ERROR build of the $design"
    status=1
    continue
  fi
  echo "running reset_tb on the $design"
  timeout 900 vvp -n "$build/$design.vvp" > "$build/$design.log" 2>&1
  grep -v '\$finish' "$build/$design.log" | sed 's/^/  /'
  samples=$(awk '/^reset_tb: (reg_ack|reg_err|scan_out|llr_valid|llr_last) /{s += $3; u += $5} END {print s + 0, u + 0}' \
    "$build/$design.log")
  figures="$figures $design ${samples% *} samples/${samples#* } unknown"
  if ! grep -q '^RESET PASS$' "$build/$design.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS reset-sim: no control output unknown after reset ($figures )"
else
  echo "FAIL reset-sim: control outputs checked after reset ($figures )"
fi
exit $status
