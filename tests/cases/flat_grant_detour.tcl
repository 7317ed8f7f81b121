# ----------------------------------------------------------------
# flat_grant_detour.tcl : slice 0's grant one clock period late
# ----------------------------------------------------------------
# Each channel wire from slice 1's outer grant pin to slice 0 is given one more clk_core period of delay, as a
# detour around the end slice's banks would add. Only the grant of slice 0 may then fail.
foreach bit {0 1 2 3 4 5 6} {
  set end [lindex [find_timing_paths -path_delay max -through [get_pins u_slice0/inner_grant[$bit]]] 0]
  if {$end eq ""} {
    error "no path through u_slice0/inner_grant\[$bit\]"
  }
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match u_slice0/* $pin] && [string match u_slice1/* $previous]} {
      set_assigned_delay -net -from [get_pins $previous] -to [get_pins $pin] 8.695
      break
    }
    set previous $pin
  }
}
