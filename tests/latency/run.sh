#!/bin/bash
# Burst latency on the top-level testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
limit=200
runs=${LATENCY_RUNS:-"workload lagspread"}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL latency: design.json not read"; exit 1; }

# With --bad, build a copy of the top whose combiner learns of every finished solve 30 cycles late
if [ "${1:-}" = "--bad" ]; then
  build=$build/bad
  mkdir -p "$build"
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

# Judge one run's monitor lines
judge() {
  python3 - "$1" "$limit" <<'EOF'
import re, sys
log, limit = sys.argv[1], float(sys.argv[2])
lines = open(log).read().splitlines()
bursts, errors, summary, bench = [], [], None, None
for line in lines:
    if line.startswith("LATENCY burst "):
        fields = line.split()
        values = dict(zip(fields[1::2], fields[2::2]))
        bursts.append(values)
    elif line.startswith("LATENCY SUMMARY "):
        fields = line.split()
        summary = dict(zip(fields[2::2], fields[3::2]))
    elif line.startswith("LATENCY"):
        errors.append(line)
    elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
        bench = line
for line in errors:
    print("  " + line)
problems = []
if bench != "BENCH PASS":
    problems.append("the testbench did not pass (%s)" % (bench or "no verdict line"))
if summary is None:
    problems.append("no monitor summary")
else:
    for key in ("words_mismatched", "unmatched", "stale", "not_combined", "unsolved", "combining"):
        if int(summary[key]) != 0:
            problems.append("%s %s" % (key, summary[key]))
    if int(summary["measured"]) != len(bursts) or not bursts:
        problems.append("%d burst lines against %s measured" % (len(bursts), summary["measured"]))
    print("  clk_core %s ns, %s words checked against the pins, %s decisions, %s records" % (
        summary["period_ns"], summary["words_compared"], summary["decisions"], summary["records"]))
print("  %5s %4s %4s %6s %7s %9s %15s" % ("burst", "tag", "beam", "t", "queued", "cycles", "after decision"))
for burst in bursts:
    mark = "  over" if float(burst["cycles"]) > limit else ""
    print("  %5s %4s %4s %6s %7s %9s %15s%s" % (burst["burst"], burst["tag"], burst["beam"], burst["t"],
          "yes" if burst["queued"] == "1" else "no", burst["cycles"], burst["after_decision"], mark))
worst = lambda group: max((float(b["cycles"]) for b in group), default=float("nan"))
over = lambda group: sum(float(b["cycles"]) > limit for b in group)
alone = [b for b in bursts if b["queued"] == "0"]
queued = [b for b in bursts if b["queued"] == "1"]
print("  not queued: %d bursts, maximum %.1f cycles, %d over %g" % (len(alone), worst(alone), over(alone), limit))
print("  queued:     %d bursts, maximum %.1f cycles, %d over %g" % (len(queued), worst(queued), over(queued), limit))
print("  all:        %d bursts, maximum %.1f cycles, %d over %g" % (len(bursts), worst(bursts), over(bursts), limit))
for problem in problems:
    print("  ERROR " + problem)
print("RESULT %.1f %d %d" % (worst(bursts), over(bursts), len(problems)))
EOF
}

# Run each case and judge it
status=0
summary=""
for run in $runs; do
  echo "running +test=$run"
  timeout 600 "$build/obj/bench" +test=$run > "$build/$run.log" 2>&1
  code=$?
  grep -E '^\[.*\] [a-z]+: (seed|case|[0-9]+ of)' "$build/$run.log" | head -4 | sed 's/^/  /'
  [ $code -eq 0 ] || echo "  ERROR bench exit code $code"
  result=$(judge "$build/$run.log" | tee "$build/$run.judge" | grep '^RESULT') || true
  grep -v '^RESULT' "$build/$run.judge"
  read -r _ worst over problems <<< "${result:-RESULT nan 0 1}"
  summary="$summary $run $worst/$over"
  if [ $code -ne 0 ] || [ "$problems" != 0 ] || [ "$over" != 0 ]; then
    status=1
  fi
  echo "  $run: maximum $worst core cycles, $over bursts over $limit"
done

if [ $status -eq 0 ]; then
  echo "PASS latency: every burst within $limit core cycles (maximum/over:$summary)"
else
  echo "FAIL latency: limit $limit core cycles (maximum/over:$summary)"
fi
exit $status
