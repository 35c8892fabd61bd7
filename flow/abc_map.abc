# ABC mapping for flow/synth.tcl: delay-bounded mapping with area recovery, then buffering and sizing.
# map -D 6000 recovers area wherever a path stays within that delay bound (ABC's units). Run record Placement 9: 116,203 logic cells against 132,141 with map -B 0.9, and placed clk_core -0.352 ns against -0.036.
# Yosys's default ABC script with -D recovered area until every path of a unit was as long as its longest; at
# ss_100C_1v60 with no wires that put bd_derotate at 11.0 ns (flow/unit_sta.sh), so this script keeps dch and the
# sizing steps.
strash
dch
map -D 6000
topo
stime -c
buffer -c
upsize -c
dnsize -c
