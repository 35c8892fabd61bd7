# Synthesis

yosys -import
source flow/config.tcl

# SYNTH_TOP and SYNTH_OUT let flow/unit_sta.sh synthesize one unit alone with the same script, and SYNTH_PARAMS
# sets its parameters (read_slang -G options, such as "-G N=3")
if {[info exists env(SYNTH_TOP)]} {
  set design_name $env(SYNTH_TOP)
}
set out_dir build/synth
if {[info exists env(SYNTH_OUT)]} {
  set out_dir $env(SYNTH_OUT)
}
set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$synth_corner.lib
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
file mkdir $out_dir/reports

# read kit cells and macros as black boxes
puts "synth: reading [llength $env(RTL_FILES)] RTL files"
read_liberty -lib $cell_lib
foreach master $sram_masters {
  read_liberty -lib build/views/$master.lib
}

# elaborate in the order of design.json
set slang_params {}
if {[info exists env(SYNTH_PARAMS)]} {
  set slang_params $env(SYNTH_PARAMS)
}
read_slang --keep-hierarchy --top $design_name {*}$slang_params {*}$env(RTL_FILES)
hierarchy -check -top $design_name

# convert processes
yosys proc

# keep duplicate registers apart until the flops are mapped
# opt_merge folds registers with the same next state into one, and the other's name is lost. The rtl check then
# finds no partner for it and fails what it feeds (Gray MSBs, previous_time_q).
setattr -set keep 1 t:$*dff*

# coarse steps of synth with Booth multipliers, up to its memory passes
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt

# infer memories without trimming or widening their words
# A widened or trimmed word of a flop array takes the name of an RTL word or bit that it does not hold, so
# equivalence pairs the wrong registers. Flops also stay out of the read ports, so that address registers keep their
# names. The mapped flops lose their constant and unused bits one by one later, each under its own name.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share
opt_clean
memory_collect
opt_clean

# map the arrays to flops and keep those apart too
opt -fast -full
memory_map
setattr -set keep 1 t:$*dff*
opt -full

# Map carry chains to Han-Carlson prefix adders: the default ripple chains put 35 ns into one derotator stage
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -purge

# Map the full adders of the solver lanes' carry-save multipliers to the kit's full-adder cell, which ABC does not
# use: it maps each one to about eight two-input gates. Only the lanes: in bd_combiner's Booth trees the cell
# made the stage 4 ns too slow without wires (flow/unit_sta.sh).
extract_fa -fa bd_solver_lane*
techmap -map flow/fa_map.v
opt_clean

# drop constant and unread flops now that no merge follows
setattr -unset keep t:*DFF*
opt_dff
opt_clean

# name every flop bit after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# map flops, then logic with the project's ABC script
puts "synth: mapping"
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load [expr {$synth_load_ff / 1000.0}]"
close $constraints
set abc_script $synth_abc_script
if {[info exists env(SYNTH_ABC_SCRIPT)]} {
  set abc_script $env(SYNTH_ABC_SCRIPT)
}
abc -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr -script $abc_script
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO

# check and report per unit
tee -o $out_dir/reports/check.txt check -assert -mapped
tee -o $out_dir/reports/stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
puts "synth: wrote $out_dir/$design_name.v"
