# ----------------------------------------------------------------
# check_procs.tcl : miss counting and unit helpers of the checks
# ----------------------------------------------------------------
set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS  $text"
}
proc pass {text} {
  puts "PASS  $text"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}
