#!/bin/sh
# Core reset during a register read's answer
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/regport}
models=$root/tb/models
mkdir -p "$build"
cd "$root" || exit 1

# Build the top with the RAM models and the behavioural clock gate cell
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells="tests/unit/infra/clock_gate_cell.v $models/sky130_sram_1kbyte_1rw1r_32x256_8.v $models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
echo "regport: building"
if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module ackreset_tb \
    -Mdir "$build/obj" $files $cells tests/regport/ackreset_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "regport: FAIL, the bench did not build"
  exit 1
fi

# Sweep the reset over a plan read's answer
echo "regport: sweeping rst_core_n over a plan read"
"$build/obj/Vackreset_tb" > "$build/run.log" 2>&1
grep -E "served|ACKRESET" "$build/run.log"
grep -q "^ACKRESET PASS" "$build/run.log" || { echo "regport: FAIL"; exit 1; }
echo "regport: PASS"
