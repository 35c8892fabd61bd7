#!/bin/bash
# Gated root pulse width in the stop and restart runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/clockgate}
runs=${PULSE_RUNS:-"1 2"}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL pulse-width: design.json not read"; exit 1; }
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The root gates must be the kit's cell, whose model is simulated here
if ! grep -q 'sky130_fd_sc_hd__sdlclkp_[0-9]' rtl/bd_clock_gate.sv; then
  echo "FAIL pulse-width: rtl/bd_clock_gate.sv no longer instantiates the kit's sdlclkp cell"
  exit 1
fi

# Copy the kit's model of every cell that the RTL instantiates
mkdir -p "$build"
: > "$build/cells.v"
for cell in $(grep -ho 'sky130_fd_sc_hd__[a-z0-9_]*' $files | sort -u); do
  awk -v name="$(echo "$cell" | tr a-z A-Z)_V" \
    '$0 == "`ifndef " name {copy = 1} copy {print} copy && $0 ~ "^`endif  // " name "$" {copy = 0}' \
    "$cells/sky130_fd_sc_hd.v" >> "$build/cells.v"
  grep -q "^module $cell " "$build/cells.v" || { echo "FAIL pulse-width: no kit model for $cell"; exit 1; }
  echo "cell model: $cell (kit)"
done
models="$cells/primitives.v $build/cells.v"

# With --bad, replace the gate by one without its latch, whose enable arrives 1 ns after the clock edge
if [ "${1:-}" = "--bad" ]; then
  build=$build/bad
  mkdir -p "$build"
  cell=$(grep -ho 'sky130_fd_sc_hd__sdlclkp_[0-9]' rtl/bd_clock_gate.sv | head -1)
  cat > "$build/gate_without_latch.v" <<EOF
\`timescale 1ns / 1ps
module $cell (input CLK, input GATE, input SCE, output GCLK);
  wire enable;
  assign #1 enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
  models=$build/gate_without_latch.v
  echo "bad input: $models, $cell without its latch"
fi

# Build the testbench with the monitor as a second top
echo "building beamdemod_tb with pulse_monitor"
if ! verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
    -Mdir "$build/obj" -o bench $files $models tb/models/*.v $bench tests/clockgate/pulse_monitor.sv \
    > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -10
  echo "FAIL pulse-width: build (see $build/build.log)"
  exit 1
fi

# Run each seed and judge every gated root
status=0
figures=""
for seed in $runs; do
  log=$build/stoprestart_seed$seed.log
  echo "running +test=stoprestart +seed=$seed"
  timeout 600 "$build/obj/bench" +test=stoprestart +seed=$seed > "$log" 2>&1
  code=$?
  grep -E 'stoprestart: (seed|[0-9]+ of 60 stops|first transfer)' "$log" | sed 's/^/  /'
  grep -q '^BENCH PASS' "$log" || { echo "  ERROR the testbench did not pass"; status=1; }
  [ $code -eq 0 ] || { echo "  ERROR bench exit code $code"; status=1; }
  judgement=$(python3 - "$log" <<'SCRIPT'
import sys
rows = []
for line in open(sys.argv[1]):
    if line.startswith("PULSE clock "):
        fields = line.split()
        rows.append(dict(zip(fields[1::2], fields[2::2])))
if len(rows) != 3:
    print("  ERROR %d monitor lines, 3 expected" % len(rows))
print("  %-9s %9s %9s %10s %7s %7s %13s %13s %9s %6s" % ("clock", "period", "bound", "pin pulses", "highs", "lows",
      "shortest high", "shortest low", "closures", "under"))
figures = []
for row in rows:
    print("  %-9s %9s %9s %10s %7s %7s %13s %13s %9s %6s" % (row["clock"], row["period_ns"], row["bound_ns"],
          row["pin_pulses"], row["highs"], row["lows"], row["shortest_high_ns"], row["shortest_low_ns"],
          row["closures"], row["under"]))
    highs, lows = int(row["highs"]), int(row["lows"])
    if int(row["under"]) != 0:
        print("  ERROR %s: %s phases under %s ns, the shortest high at %s ns, the shortest low at %s ns" % (
              row["clock"], row["under"], row["bound_ns"], row["high_at_ns"], row["low_at_ns"]))
    if int(row["judged"]) != highs + lows or highs < 1000:
        print("  ERROR %s: %s phases judged of %d" % (row["clock"], row["judged"], highs + lows))
    if int(row["closures"]) < 1:
        print("  ERROR %s: the gate never closed" % row["clock"])
    shortest = min(float(row["shortest_high_ns"]), float(row["shortest_low_ns"]))
    figures.append("%s %.3f ns %.1f%%" % (row["clock"], shortest, 100 * shortest / float(row["period_ns"])))
print("FIGURES " + ", ".join(figures))
SCRIPT
) || { echo "  ERROR monitor lines not read"; status=1; }
  echo "$judgement" | grep -v '^FIGURES'
  echo "$judgement" | grep -q 'ERROR' && status=1
  figures="$figures seed $seed: $(echo "$judgement" | sed -n 's/^FIGURES //p');"
done

if [ $status -eq 0 ]; then
  echo "PASS pulse-width: no gated root phase under 45% of its period (shortest phases,$figures)"
else
  echo "FAIL pulse-width: limit 45% of the period (shortest phases,$figures)"
fi
exit $status
