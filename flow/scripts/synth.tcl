# ----------------------------------------------------------------
# synth.tcl : imw_slice synthesis with Yosys
# ----------------------------------------------------------------
yosys -import
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(SLICE_BUILD)

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $sram_lib(slow) {
  read_liberty -lib $lib
}

# RTL
set parameter_args {}
foreach parameter $design_parameters {
  lappend parameter_args -G $parameter
}
read_slang --ignore-assertions --threads $flow_threads --top $design_top {*}$parameter_args {*}$::env(SLICE_RTL)
hierarchy -check -top $design_top

# Coarse synthesis, flat, without assertions
synth -top $design_top -flatten -run :fine
chformal -remove
delete t:\$print
synth -top $design_top -run fine:check
opt -purge

# Flops keep their RTL names, one bit each
splitnets -driver
yosys rename -wire t:*DFF*
opt_clean -purge

# Flops and latches
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay
# The area script at a delay target gives faster logic on this kit than the stock speed script.
set abc_constraints $out_dir/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -liberty $cell_lib(slow) {*}$dont_use_args -constr $abc_constraints -D $synth_period_ps \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feed_buffer
check -assert -mapped

# Reports and netlist
tee -o $out_dir/1_synth_stat.txt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $sram_lib(slow) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
