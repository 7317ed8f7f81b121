# ----------------------------------------------------------------
# macro_paths.tcl : worst paths into and out of the calendars
# ----------------------------------------------------------------
# Run in sta after scripts/flat/load.tcl's inputs are set (FLAT_LEVEL=flat, FLAT_MODE=func, FLAT_CORNER).
source [file join [file dirname [info script]] .. flat load.tcl]

foreach macro {u_calendar.u_calendar0.u_macro u_calendar.u_calendar1.u_macro} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {![string match *CLK [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]

  foreach {label side pins direction} [list "input setup" max $inputs to "input hold" min $inputs to \
                                            "read setup" max $outputs from "read hold" min $outputs from] {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      error "no $label path at $macro"
    }
    puts [format "%-5s %-34s %-12s %8.3f  %s -> %s" $corner $macro $label {*}$worst]
  }
}
