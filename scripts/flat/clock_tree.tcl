# ----------------------------------------------------------------
# clock_tree.tcl : insertion and skew of the five trees, flat
# ----------------------------------------------------------------
# Exit 0 when every target is met, 1 on a miss, 2 when the session cannot check.
set insertion_limit 5.1
set spread_limit    0.7
set domain_limit    0.5
set domain_clocks   {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_fab}
set lead_window     {0.2 0.5}
set misses 0

proc miss_if {condition} {
  if {$condition} {
    incr ::misses
    return MISS
  }
  return PASS
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree latency of every sink: the arrival midway between early and late, which leaves out the 5% derate. The
# earlier of the rise and fall arrivals is the one that the clock's rising edge makes, inverted or not.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*gcp* $cell]} {
      continue
    }
    set times {}
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq ""} {
        cannot "no $clock arrival at [get_full_name $pin]"
      }
      lappend times [expr {($early + $late) / 2.0}]
    }
    set name [get_full_name $pin]
    set tree [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : "top"}]
    lappend found [list $name $tree [string match RM_* $cell] [tcl::mathfunc::min {*}$times]]
  }
  if {![llength $found]} {
    cannot "$clock reaches no register"
  }
  return $found
}

set status [catch {
  source [file join [file dirname [info script]] load.tcl]
  if {$level ne "flat" || [setting FLAT_MODE] ne "func" || $corner ne "slow"} {
    cannot "the trees are measured on the flat design in func at the slow corner"
  }

  # ----------------------------------------------------------------
  # clk_core across the five trees
  # ----------------------------------------------------------------
  set core [sinks clk_core]
  set all_times  {}
  set all_regs   {}
  set tree_times {}
  set tree_regs  {}
  foreach sink $core {
    lassign $sink name tree macro time
    lappend all_times $time
    dict lappend tree_times $tree $time
    if {!$macro} {
      lappend all_regs $time
      dict lappend tree_regs $tree $time
    }
  }
  set register_mean [mean $all_regs]
  puts "clk_core insertion from the clk_core pin, slow corner, func"
  puts [format "%-10s %9s %7s %10s %10s %10s %10s %11s" tree registers macros earliest latest "reg mean" spread \
    "reg spread"]
  foreach tree [concat top $slices] {
    if {![dict exists $tree_regs $tree]} {
      cannot "no clk_core register in $tree"
    }
    set times [dict get $tree_times $tree]
    set regs  [dict get $tree_regs $tree]
    set tree_mean($tree) [mean $regs]
    puts [format "%-10s %9d %7d %10.3f %10.3f %10.3f %10.3f %11.3f" $tree [llength $regs] \
      [expr {[llength $times] - [llength $regs]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $tree_mean($tree) [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [expr {[tcl::mathfunc::max {*}$regs] - [tcl::mathfunc::min {*}$regs]}]]
  }
  set earliest [tcl::mathfunc::min {*}$all_times]
  set latest   [tcl::mathfunc::max {*}$all_times]
  puts [format "%-10s %9d %7d %10.3f %10.3f %10.3f %10.3f %11.3f" "all five" [llength $all_regs] \
    [expr {[llength $all_times] - [llength $all_regs]}] $earliest $latest $register_mean [expr {$latest - $earliest}] \
    [expr {[tcl::mathfunc::max {*}$all_regs] - [tcl::mathfunc::min {*}$all_regs]}]]
  puts ""

  # ----------------------------------------------------------------
  # Macro clock pins against the registers of their tree
  # ----------------------------------------------------------------
  # The window holds the lead over the registers of the pin's own tree.
  puts [format "macro clock pins, lead over the register mean (limit %.1f to %.1f ns)" {*}$lead_window]
  puts [format "%-40s %10s %12s %12s" pin arrival "tree lead" "all lead"]
  foreach sink [lsort -index 0 $core] {
    lassign $sink name tree macro time
    if {!$macro} {
      continue
    }
    set lead [expr {$tree_mean($tree) - $time}]
    set verdict [miss_if [expr {$lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1]}]]
    puts [format "%-40s %10.3f %12.3f %12.3f  %s" $name $time $lead [expr {$register_mean - $time}] $verdict]
  }
  puts ""

  # ----------------------------------------------------------------
  # Port and fabric domains
  # ----------------------------------------------------------------
  set domain_rows {}
  foreach clock $domain_clocks {
    set times [lmap sink [sinks $clock] {lindex $sink 3}]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend domain_rows [format "%-10s %7d %10.3f %10.3f %10.3f  %s" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew [miss_if [expr {$skew > $domain_limit}]]]
  }

  # ----------------------------------------------------------------
  # Figures against the targets
  # ----------------------------------------------------------------
  puts [format "%-10s %7s %10s %10s %10s" domain sinks earliest latest skew]
  puts [join $domain_rows \n]
  puts ""
  puts [format "clk_core insertion %.3f ns (limit %.1f)  %s" $latest $insertion_limit \
    [miss_if [expr {$latest > $insertion_limit}]]]
  puts [format "clk_core spread    %.3f ns (limit %.1f)  %s" [expr {$latest - $earliest}] $spread_limit \
    [miss_if [expr {$latest - $earliest > $spread_limit}]]]
  puts [format "domain skew        limit %.1f ns, see above" $domain_limit]
} message options]

if {$status} {
  puts "ERROR: $message"
  if {[dict get $options -errorcode] ne "FLAT_INPUT"} {
    puts [dict get $options -errorinfo]
  }
  exit 2
}
puts [expr {$misses ? "CLOCK TREE CHECK FAILED: $misses misses" : "CLOCK TREE CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
