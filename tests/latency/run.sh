#!/bin/bash
# Burst latency on the top-level testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
limit=200
lap_limit=508
runs=${LATENCY_RUNS:-"workload lagspread"}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL latency: design.json not read"; exit 1; }

# Pick the bad input, late by default
bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=${2:-late}
  case $bad in
    late) build=$build/bad ;;
    ring) build=$build/bad/ring ;;
    *) echo "FAIL latency: unknown bad input $bad (late or ring)"; exit 1 ;;
  esac
  mkdir -p "$build"
fi

# With --bad late, build a copy of the top whose combiner learns of every finished solve 30 cycles late
if [ "$bad" = late ]; then
  echo "bad input: $build/beamdemod.sv, solve_done and done_entry 30 cycles late into the combiner"
  python3 - rtl/beamdemod.sv "$build/beamdemod.sv" <<'SCRIPT' || { echo "FAIL latency: bad input not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
start = text.index("bd_combiner u_combiner (")
end = text.index(");", start)
block = text[start:end]
block, done = re.subn(r"\(solve_done\)", "(late_done[29])", block)
block, entry = re.subn(r"\(done_entry\)", "(late_entry[29])", block)
if done != 1 or entry != 1:
    sys.exit("combiner ports solve_done and done_entry not found")
delay = """logic       late_done [30];
  logic [3:0] late_entry [30];

  always_ff @(posedge clk_core_gated or negedge combiner_rst_n) begin
    if (!combiner_rst_n) begin
      late_done <= '{default: 1'b0};
      late_entry <= '{default: 4'd0};
    end else begin
      late_done[0] <= solve_done;
      late_entry[0] <= done_entry;
      for (int stage = 1; stage < 30; stage++) begin
        late_done[stage] <= late_done[stage - 1];
        late_entry[stage] <= late_entry[stage - 1];
      end
    end
  end

  """
open(sys.argv[2], "w").write(text[:start] + delay + block + text[end:])
SCRIPT
  files=$(echo "$files" | sed "s#rtl/beamdemod.sv#$build/beamdemod.sv#")
fi

# With --bad ring, build a copy of the top whose snapshots wrap every 64 sample times
if [ "$bad" = ring ]; then
  echo "bad input: $build/beamdemod.sv, snapshot address bits 8 to 6 tied low on both ports"
  python3 - rtl/beamdemod.sv "$build/beamdemod.sv" <<'SCRIPT' || { echo "FAIL latency: bad input not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
text, writes = re.subn(r"\.addr0\s+\(snap_addr0\)", ".addr0 ({3'd0, snap_addr0[5:0]})", text)
text, reads = re.subn(r"\.addr1\s+\(snap_addr1\)", ".addr1 ({3'd0, snap_addr1[5:0]})", text)
if writes != 4 or reads != 4:
    sys.exit("snapshot ports addr0 and addr1 not found on four RAMs")
open(sys.argv[2], "w").write(text)
SCRIPT
  files=$(echo "$files" | sed "s#rtl/beamdemod.sv#$build/beamdemod.sv#")
fi
mkdir -p "$build"

# Copy the kit's model of every cell that the RTL instantiates
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
: > "$build/cells.v"
for cell in $(grep -ho 'sky130_fd_sc_hd__[a-z0-9_]*' $files | sort -u); do
  awk -v name="$(echo "$cell" | tr a-z A-Z)_V" \
    '$0 == "`ifndef " name {copy = 1} copy {print} copy && $0 ~ "^`endif  // " name "$" {copy = 0}' \
    "$cells/sky130_fd_sc_hd.v" >> "$build/cells.v"
  grep -q "^module $cell " "$build/cells.v" || { echo "FAIL latency: no kit model for $cell"; exit 1; }
  echo "cell model: $cell"
done

# Build the testbench with the monitor as a second top
echo "building beamdemod_tb with latency_monitor"
if ! verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
    -Mdir "$build/obj" -o bench $files "$cells/primitives.v" "$build/cells.v" tb/models/*.v $bench \
    tests/latency/latency_monitor.sv > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -10
  echo "FAIL latency: build (see $build/build.log)"
  exit 1
fi

# Run each case and judge it
status=0
summary=""
for run in $runs; do
  echo "running +test=$run"
  timeout 600 "$build/obj/bench" +test=$run > "$build/$run.log" 2>&1
  code=$?
  grep -E '^\[.*\] [a-z]+: (seed|case|[0-9]+ of)' "$build/$run.log" | head -4 | sed 's/^/  /'
  [ $code -eq 0 ] || echo "  ERROR bench exit code $code"

  # Judge losses in the workload run only, whose case plans none
  meta=""
  [ "$run" = workload ] && meta=tests/cases/workload/meta.txt
  result=$(python3 tests/latency/judge.py "$build/$run.log" --limit $limit --lap-limit $lap_limit --meta "$meta" |
    tee "$build/$run.judge" | grep '^RESULT') || true
  grep -v '^RESULT' "$build/$run.judge"
  read -r _ alone over queued oldest problems <<< "${result:-RESULT nan 0 nan nan 1}"
  summary="$summary $run $alone/$queued/$oldest"
  if [ $code -ne 0 ] || [ "$problems" != 0 ]; then
    status=1
  fi
  echo "  $run: uncontended maximum $alone core cycles, $over over $limit, queued maximum $queued (not bound)," \
    "oldest sample read $oldest sample times behind"
done

if [ $status -eq 0 ]; then
  echo "PASS latency: uncontended bursts within $limit core cycles, every read within $lap_limit sample times," \
    "none lost in workload (uncontended/queued/oldest:$summary)"
else
  echo "FAIL latency: $limit core cycles uncontended, $lap_limit sample times at a read" \
    "(uncontended/queued/oldest:$summary)"
fi
exit $status
