# ----------------------------------------------------------------
# timing.tcl : setup, hold and slice crossings of one session
# ----------------------------------------------------------------
# Exit 0 when every slack is positive or zero, 1 on a negative slack, 2 when the session cannot check.
set rows_file [expr {[info exists ::env(FLAT_ROWS)] ? $::env(FLAT_ROWS) : "timing.rows"}]
file delete -force $rows_file
set rows {}
set misses 0

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc verdict {slacks} {
  foreach slack $slacks {
    if {$slack < 0} {
      incr ::misses
      return MISS
    }
  }
  return PASS
}

# Worst slack over the paths through the pins in order, from the top to one slice or back
proc crossing {side throughs slice path} {
  set options {}
  foreach pins $throughs {
    lappend options -through [get_pins $pins]
  }
  set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set count 0
  foreach end $ends {
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {$path eq "grant" && ([string match u_slice*/* $start] || ![string match $slice/* $finish])} {
      continue
    }
    if {$path eq "offer" && (![string match $slice/* $start] || [string match u_slice*/* $finish])} {
      continue
    }
    incr count
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $count]
}

set status [catch {
  source [file join [file dirname [info script]] load.tcl]
  set mode [setting FLAT_MODE]

  # ----------------------------------------------------------------
  # Whole design
  # ----------------------------------------------------------------
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns  [sta::worst_slack_cmd min]
  if {$setup_wns > 1e-3 || $hold_wns > 1e-3} {
    cannot "no constrained path in $mode"
  }
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns  [sta::total_negative_slack_cmd min]
  set setup_wns [ns $setup_wns]
  set hold_wns  [ns $hold_wns]
  lappend rows [list session $level $mode $corner $setup_wns [ns $setup_tns] $hold_wns [ns $hold_tns] \
    [verdict [list $setup_wns $hold_wns]]]

  # Worst paths, for the log
  foreach side {max min} {
    report_checks -path_delay $side -fields {slew cap fanout} -digits 3
    report_checks -path_delay $side -format end -group_path_count 20 -digits 3
  }

  # Five worst endpoints of each side, one line each, for the margin summary
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "worst_path\t%s\t%s\t%s\t%.3f\t%s\t%s" $mode $corner $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  # ----------------------------------------------------------------
  # Grant and offers at all four placements
  # ----------------------------------------------------------------
  # The end slices take the grant through the neighbour's feedthrough and send their offers back the same way.
  # In shift the scan enable selects every flop's scan input, so these paths exist in func and capture only.
  if {$level eq "flat" && $mode in {func capture}} {
    set grant_routes {
      u_slice0 {u_slice1/inner_grant[*] u_slice1/outer_grant[*]}
      u_slice1 {u_slice1/inner_grant[*]}
      u_slice2 {u_slice2/inner_grant[*]}
      u_slice3 {u_slice2/inner_grant[*] u_slice2/outer_grant[*]}
    }
    set offer_routes {
      u_slice0 {u_slice1/outer_offer[*] u_slice1/inner_far_offer[*]}
      u_slice1 {u_slice1/inner_offer[*]}
      u_slice2 {u_slice2/inner_offer[*]}
      u_slice3 {u_slice2/outer_offer[*] u_slice2/inner_far_offer[*]}
    }
    foreach {path routes} [list grant $grant_routes offer $offer_routes] {
      dict for {slice throughs} $routes {
        lassign [crossing max $throughs $slice $path] setup setup_count
        lassign [crossing min $throughs $slice $path] hold hold_count
        set via [expr {[llength $throughs] > 1 ? [lindex [split [lindex $throughs 0] /] 0] : "direct"}]
        if {$setup_count == 0 || $hold_count == 0} {
          cannot "no $path path of $slice ($via) in $mode"
        }
        lappend rows [list crossing $level $mode $corner $path $slice $via [format %.3f $setup] \
          [format %.3f $hold] $setup_count [verdict [list $setup $hold]]]
      }
    }
  }

  # ----------------------------------------------------------------
  # Slice scan inputs in shift
  # ----------------------------------------------------------------
  # The top repairs these against the slice's timing view, which reads more hold slack there than the
  # flat design, so their flat hold is listed on its own.
  if {$level eq "flat" && $mode eq "shift"} {
    foreach slice $slices {
      set ends [find_timing_paths -path_delay min -through [get_pins $slice/scan_in*] \
        -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        cannot "no shift path through $slice/scan_in"
      }
      set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      lappend rows [list scan_inputs $level $mode $corner $slice [format %.3f $worst] [llength $ends] \
        [verdict [list $worst]]]
    }
  }
} message options]

# ----------------------------------------------------------------
# Rows and verdict
# ----------------------------------------------------------------
set out [open $rows_file w]
foreach row $rows {
  puts $out [join $row \t]
}
if {$status} {
  puts "ERROR: $message"
  if {[dict get $options -errorcode] ne "FLAT_INPUT"} {
    puts [dict get $options -errorinfo]
  }
  puts $out "error\t$message"
  close $out
  exit 2
}
puts $out [expr {$misses ? "verdict\tMISS" : "verdict\tPASS"}]
close $out
puts [exec cat $rows_file]
exit [expr {$misses ? 1 : 0}]
