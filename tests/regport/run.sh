#!/bin/bash
# Register port and crossing data under resets
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/regport}
models=$root/tb/models
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "regport: FAIL, design.json not read"; exit 1; }
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || {
  echo "regport: FAIL, design.json not read"; exit 1; }
cells="tests/unit/infra/clock_gate_cell.v $models/sky130_sram_1kbyte_1rw1r_32x256_8.v $models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
# Compile the C++ at -O0. The testbench's main process becomes one function of some 270,000 lines, which takes
# over 15 minutes at -O1, and each run here takes seconds either way.
flags="--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique"
flags="$flags --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

# With --bad, every word that the capture and LLR FIFOs hold is cleared by the write side's reset
if [ "${1:-}" = "--bad" ]; then
  build=$build/bad
  mkdir -p "$build"
  python3 - rtl/bd_async_fifo.sv "$build/bd_async_fifo.sv" <<'SCRIPT' || { echo "regport: FAIL, bad input not made"; exit 1; }
import sys
text = open(sys.argv[1]).read()
old = """  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin"""
new = """  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      memory_q <= '{default: '0};
    end else if (wr_accept) begin"""
if text.count(old) != 1:
    sys.exit("the FIFO's word store was not found")
open(sys.argv[2], "w").write(text.replace(old, new))
SCRIPT
  files=$(echo "$files" | sed "s#rtl/bd_async_fifo.sv#$build/bd_async_fifo.sv#")
  echo "bad input: $build/bd_async_fifo.sv, FIFO words cleared by the write side's reset"
fi
mkdir -p "$build"
status=0

# Sweep a core reset over a plan read's answer
echo "regport: building ackreset_tb"
if ! verilator $flags --top-module ackreset_tb -Mdir "$build/obj" $files $cells tests/regport/ackreset_tb.sv \
    > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -10
  echo "regport: FAIL, ackreset_tb did not build (see $build/build.log)"
  exit 1
fi
echo "regport: sweeping rst_core_n over a plan read"
timeout 600 "$build/obj/Vackreset_tb" > "$build/run.log" 2>&1
grep -E "served|ACKRESET" "$build/run.log" | sed 's/^/  /'
grep -q "^ACKRESET PASS" "$build/run.log" || status=1

# Run the top-level testbench with the crossing monitor as a second top
echo "regport: building beamdemod_tb with crossing_monitor"
if ! verilator $flags -Wno-MULTITOP -Mdir "$build/monitor" -o bench $files $cells $bench \
    tests/regport/crossing_monitor.sv > "$build/monitor.build.log" 2>&1; then
  grep '%Error' "$build/monitor.build.log" | head -10
  echo "regport: FAIL, the monitored testbench did not build (see $build/monitor.build.log)"
  exit 1
fi
summary=""
for run in crossing resets; do
  echo "regport: running +test=$run with the monitor"
  start=$(date +%s.%N)
  timeout 600 "$build/monitor/bench" +test=$run > "$build/$run.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E "ERROR|clk_.* reset over|clk_smp resets while|^BENCH|^CROSSING" "$build/$run.log" | head -40 | sed 's/^/  /'
  line=$(grep '^CROSSING' "$build/$run.log" | tail -1)
  count() { echo "$line" | grep -oE "[0-9]+ $1" | grep -oE '^[0-9]+' || echo 0; }
  access=$(count "access takes")
  answer=$(count "answer takes")
  capture=$(count "capture and")
  llr=$(count "LLR FIFO pops")
  slot=$(count "clk_smp resets")
  verdict=PASS
  [ $code -eq 0 ] || { echo "  ERROR exit code $code"; verdict=FAIL; }
  if ! grep -q '^BENCH PASS$' "$build/$run.log" || grep -q '^BENCH FAIL' "$build/$run.log"; then
    echo "  ERROR the testbench did not pass"
    verdict=FAIL
  fi
  echo "$line" | grep -q '^CROSSING PASS' || { echo "  ERROR the monitor did not pass"; verdict=FAIL; }

  # Each run must reach the crossings it is there for
  if [ $run = crossing ] && { [ "$access" -eq 0 ] || [ "$answer" -eq 0 ] || [ "$capture" -eq 0 ] ||
      [ "$slot" -eq 0 ]; }; then
    echo "  ERROR the crossing run left a crossing unexercised"
    verdict=FAIL
  fi
  if [ $run = resets ] && { [ "$capture" -eq 0 ] || [ "$llr" -eq 0 ]; }; then
    echo "  ERROR the resets run popped no FIFO word"
    verdict=FAIL
  fi
  echo "  $run: $verdict in $seconds s"
  summary="$summary $run $verdict"
  [ $verdict = PASS ] || status=1
done

if [ $status -eq 0 ]; then
  echo "regport: PASS (ackreset and$summary)"
else
  echo "regport: FAIL (ackreset $(grep -q '^ACKRESET PASS' "$build/run.log" && echo PASS || echo FAIL),$summary)"
fi
exit $status
