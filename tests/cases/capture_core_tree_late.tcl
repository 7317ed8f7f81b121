# ----------------------------------------------------------------
# capture_core_tree_late.tcl : slice clk_core tree 2 ns late
# ----------------------------------------------------------------
# The first buffers of the slice's clk_core tree, slice 0's when flat, get 2 ns each, a little more than the
# top's trunk adds ahead of a slice pin. In capture the slice's clk_rx registers and the top's grant register
# then launch on the same edge well before the delayed clk_core registers capture.
set prefix [expr {$level eq "flat" ? "u_slice0/" : ""}]
set delayed 0
foreach pin [get_pins -of_objects [get_nets ${prefix}clk_core]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] ne "input" || ![string match sg13g2_buf_* [get_property $cell ref_name]]} {
    continue
  }
  set_assigned_delay -cell -from $pin -to [get_pins [get_full_name $cell]/X] 2.0
  incr delayed
}
if {$delayed == 0} {
  error "no buffer on ${prefix}clk_core"
}
