# ----------------------------------------------------------------
# view_offsets.tcl : scan-input hold, timing view against netlist
# ----------------------------------------------------------------
# The top repairs shift hold at the slice's scan inputs against the slice's timing view. This session times
# the same inputs either on the view (VIEW_SOURCE=view) or on the routed netlist with the view's own
# parasitics (VIEW_SOURCE=netlist), under the same clock, mode, derates and input timing, and writes the
# hold slack of each scan input. The difference between the two is what the view gets wrong there.
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(SLICE_BUILD)
set corner  $::env(VIEW)
set source  $::env(VIEW_SOURCE)

read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
# The view session wraps the slice cell in a top with the slice's own port names, so that the same
# constraints apply in both sessions.
set netlist $out_dir/6_final.v
if {$source eq "netlist"} {
  read_verilog $netlist
  link_design $design_top
  read_spef $out_dir/${design_top}_$corner.spef
} elseif {$source eq "view"} {
  read_liberty $out_dir/${design_top}_$corner.lib
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} \
      [lindex [regexp -inline {module\s+\w+\s*\(.*?endmodule} $text] 0]] {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {[llength $connections] == 0} {
    error "no ports found in $netlist"
  }
  set wrapper $out_dir/view_offsets_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join [lmap item $connections {regsub {^\.(\w+)\(.*} $item {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design_top u_slice ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
} else {
  error "VIEW_SOURCE is $source, not netlist or view"
}

# ----------------------------------------------------------------
# Shift mode at the ports
# ----------------------------------------------------------------
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_rx}]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
set_propagated_clock [get_clocks clk_scan]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set scan_inputs [get_ports scan_in*]
set_input_delay -clock clk_scan -min 0.0 $scan_inputs
set_input_delay -clock clk_scan -max 0.0 $scan_inputs

# ----------------------------------------------------------------
# Hold slack of each scan input
# ----------------------------------------------------------------
set channel [open $out_dir/view_offsets_${corner}_$source.txt w]
foreach port [lsort -dictionary [lmap port $scan_inputs {get_full_name $port}]] {
  set path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
  if {[llength $path] == 0} {
    error "no hold check from $port"
  }
  puts $channel [format "%-12s %8.4f" $port [get_property $path slack]]
}
close $channel
