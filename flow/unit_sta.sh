#!/bin/bash
# Synthesize one unit alone with the flow's synthesis script and time it at ss_100C_1v60 with no wires:
# a quick reading of logic depth while pipelining, before a placement run.
#   flow/unit_sta.sh MODULE [PERIOD_NS] [OUT_DIR]
# The clock port is clk; inputs arrive and outputs leave at 30% of the period.
set -euo pipefail
top=${1:?module}
period=${2:-11.36}
out=${3:-build/unit_sta/$top}
cd "$(dirname "$0")/.."
[ -f build/views/views.done ] || make views >/dev/null
mkdir -p "$out"
export RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_TOP=$top SYNTH_OUT=$out TMPDIR=/tmp yosys -c flow/synth.tcl > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
tech=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
cells_lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
# OpenROAD buffers high fanout by slew and capacitance on the unplaced netlist (every wire of zero length), as
# repair_design does after placement, so that a wide enable does not read as tens of nanoseconds
cat > "$out/sta.tcl" <<TCL
read_lef $tech
read_lef $cells_lef
foreach view [glob build/views/*.lef] { read_lef \$view }
read_liberty $lib
foreach view [glob build/views/*.lib] { read_liberty \$view }
read_verilog $out/$top.v
link_design $top
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay [expr {0.3 * $period}] -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay [expr {0.3 * $period}] -clock clk [all_outputs]
set_max_transition 1.5 [current_design]
set_max_fanout 24 [current_design]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*}
buffer_ports
repair_design
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout}
report_wns
report_tns
TCL
openroad -no_init -exit -threads 1 "$out/sta.tcl" > "$out/sta.txt" 2>&1
grep -m1 -A1 'Startpoint' "$out/sta.txt" >/dev/null || { tail -20 "$out/sta.txt"; exit 1; }
cells=$(awk '/ cells$/{n=$1} END{print n}' "$out/reports/stat.txt")
echo "unit_sta: $top cells $cells, $(grep -E '^(wns|tns)' "$out/sta.txt" | tr '\n' ' ')(no wires, ss_100C_1v60, period $period)"
