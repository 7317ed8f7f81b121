# ----------------------------------------------------------------
# top_synth.tcl : imw_top synthesis with the slice as a black box
# ----------------------------------------------------------------
yosys -import
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(TOP_BUILD)

# Kit cells and macros as black boxes, the slice's macros too since their wrappers are read
proc read_kit_views {} {
  read_liberty -lib $::cell_lib(slow)
  foreach master $::rtl_macros {
    read_liberty -lib $::kit_root/sg13g2_sram/lib/${master}_$::sram_corner(slow).lib
  }
}
read_kit_views

# RTL, slice ports only
# Arrays stay flops: every RAM of the design is a kit macro behind its wrapper.
read_slang --threads $flow_threads --top $design_top --no-implicit-memories --ignore-assertions --blackboxed-module $slice_master {*}$::env(TOP_RTL)
hierarchy -check -top $design_top

# Coarse synthesis, flat
synth -top $design_top -flatten -run :fine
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

# The slice is read as a black box at its default parameters, which the netlist must not repeat.
setparam -unset FIFO_DEPTH t:$slice_master

# Reports and netlist
set stat_args [list -liberty $cell_lib(slow)]
foreach master $sram_masters {
  lappend stat_args -liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner(slow).lib
}
tee -o $out_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Slice ports for its planned abstract
design -reset
read_kit_views
read_slang --threads $flow_threads --top $slice_master --no-implicit-memories --ignore-assertions {*}$::env(TOP_RTL)
blackbox $slice_master
select =$slice_master
write_verilog -blackboxes -selected $out_dir/slice_ports.v
