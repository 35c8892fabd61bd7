# ABC mapping for flow/synth.tcl: delay-oriented mapping with bounded area recovery, then buffering and sizing.
# yosys's default ABC script with -D recovered area until every path of a unit was as long as its longest; at
# ss_100C_1v60 with no wires that put bd_derotate at 11.0 ns, against 7.1 ns with this script (flow/unit_sta.sh).
strash
dch
map -B 0.9
topo
stime -c
buffer -c
upsize -c
dnsize -c
