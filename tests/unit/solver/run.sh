#!/usr/bin/env bash
# Solver unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=${SOLVER_SCRATCH:-$root/build/unit/solver}
cases=${CASES:-300}
lanes=${LANES:-"2 3 4"}
spacings=${SPACINGS:-"0 30 100"}
mkdir -p "$scratch"

# Check the schedule constants of the RTL against the model
echo "== schedule constants"
status=0
while read -r line; do
  n=$(echo "$line" | sed 's/N=\([0-9]*\).*/\1/')
  period=$(echo "$line" | sed 's/.*PERIOD=\([0-9]*\).*/\1/')
  banks=$(echo "$line" | sed 's/.*BANKS=\([0-9]*\).*/\1/')
  echo "  $line"
  rtl_period=$(grep 'localparam int PERIOD' "$root/rtl/bd_solver.sv")
  rtl_banks=$(grep 'localparam int BANKS' "$root/rtl/bd_solver.sv")
  case $n in
    2) want_period="(N == 2) ? $period"; want_banks="(N == 2) ? $banks" ;;
    3) want_period="(N == 3) ? $period"; want_banks="" ;;
    4) want_period=": $period;"; want_banks="" ;;
  esac
  if ! echo "$rtl_period" | grep -qF "$want_period"; then
    echo "  PERIOD for N=$n differs from the RTL: $rtl_period"
    status=1
  fi
  if [ -n "$want_banks" ] && ! echo "$rtl_banks" | grep -qF "$want_banks"; then
    echo "  BANKS for N=$n differs from the RTL: $rtl_banks"
    status=1
  fi
done < <(python3 "$root/model/solver.py" --constants)
if [ "$n" = 4 ] && ! grep -q "localparam int BANKS = (N == 2) ? 3 : $banks;" "$root/rtl/bd_solver.sv"; then
  echo "  BANKS for N=3 and 4 differ from the RTL"
  status=1
fi

# Check that the generated files are current
echo "== generated files"
python3 - "$root" <<'PY' || status=1
import sys
sys.path.insert(0, sys.argv[1] + "/model")
import solver
for name, text in (("bd_solver_program.sv", solver.emit_rom()), ("bd_solver_recip.sv", solver.emit_recip())):
    current = open(f"{sys.argv[1]}/rtl/{name}").read() == text
    print(f"  rtl/{name} {'matches the model' if current else 'differs from the model'}")
    if not current:
        sys.exit(1)
PY

# The model's error budget: the self-test and the fixed records, and the record check on a bad input
echo "== model self-test"
if ! python3 "$root/model/solver.py" | sed 's/^/  /'; then
  status=1
fi
echo "== fixed records against the least-squares solution"
if ! python3 "$here/budget.py" | sed 's/^/  /'; then
  status=1
fi
echo "== fixed records, first weight moved by 1% (must fail)"
if python3 "$here/budget.py" --bad | sed 's/^/  /'; then
  echo "  the record check passed a bad input"
  status=1
fi

# The model's chain on case lone (one burst per group at 45 dB, NOISE at 2^s): no delivered bit may be wrong
echo "== model chain on case lone"
if ! python3 "$root/model/gen_vectors.py" lone --out "$scratch/cases" 2>&1 | grep -v ': wrote ' | sed 's/^/  /'; then
  echo "  case lone: the model's chain failed"
  status=1
fi

# Generate the vectors with the model
echo "== vectors"
python3 "$here/gen.py" --cases "$cases" "$scratch" ${CORRUPT:+--corrupt}

for n in $lanes; do
  build="$scratch/build_n$n"
  echo "== N=$n: build"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    -GN="$n" -GCASES="$cases" -GFOLDER="\"$scratch\"" --top-module tb_solver --Mdir "$build" -o sim \
    "$root"/rtl/bd_solver*.sv "$here/ram_stub.sv" "$here/tb_solver.sv" \
    > "$build.log" 2>&1 || { echo "  build failed, see $build.log"; status=1; continue; }
  for spacing in $spacings; do
    if [ "$spacing" -eq 0 ]; then
      echo "== N=$n: records back to back, each as soon as solve_ready allows"
    else
      echo "== N=$n: one record offered every $spacing cycles"
    fi
    log="$scratch/sim_n${n}_s${spacing}.log"
    "$build/sim" +spacing="$spacing" +verilator+seed+$((n * 100 + spacing + 1)) > "$log" 2>&1 || true
    grep -v '^- \|^%' "$log" || true
    grep -q "^PASS" "$log" || status=1
  done
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
