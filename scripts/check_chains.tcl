# ----------------------------------------------------------------
# check_chains.tcl : scan chain and routing layer checks
# ----------------------------------------------------------------
set scan_misses $misses
set scan_masters [dict values $scan_pairs]

proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return "through [$gate getName]"
    }
    set net [$input getNet]
  }
  return "deeper than 64 cells"
}

# Loads of a net through buffers: scan steps (SCD, lockup D, scan_out ports) and functional D pins
proc fanout {net steps_name data_name} {
  upvar $steps_name steps $data_name data
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend steps [list port $bterm]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend data $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf* $master]} {
      fanout [[$inst findITerm X] getNet] steps data
    } elseif {$master in $::scan_masters && $pin eq "SCD"} {
      lappend steps [list flop $inst]
    } elseif {$master eq $::lockup_master && $pin eq "D"} {
      lappend steps [list latch $inst]
    } elseif {$pin eq "D" && $master in $::scan_masters} {
      lappend data $inst
    } elseif {$master ne $::antenna_cell} {
      lappend data $iterm
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    incr scan_flops
  } elseif {$master in [dict keys $scan_pairs]} {
    miss "scan: [$inst getName] is not a scan flop"
  }
}

set chained 0
set lengths {}
for {set k 0} {$k < $target_chains} {incr k} {
  set scan_in [$block findBTerm "$scan_in_port\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    miss "scan: chain $k has no $scan_in_port\[$k\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous ""
  set lockup ""
  while 1 {
    set steps {}
    set data {}
    fanout $net steps data
    if {[llength $steps] != 1} {
      miss "scan: chain $k forks or ends after $length registers ([llength $steps] next steps)"
      break
    }
    lassign [lindex $steps 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "$scan_out_port\[$k\]"} {
        miss "scan: chain $k ends on [$item getName]"
      }
      if {$previous ne "" && [llength $data] == 1 && [string match *dbInst [lindex $data 0]]
          && [clock_tree [lindex $data 0]] eq [clock_tree $previous]} {
        miss "scan: chain $k ends on [$previous getName], a synchronizer's first stage"
      }
      break
    }
    if {$kind eq "latch"} {
      set lockup $item
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [clock_tree $previous] ne [clock_tree $item]} {
      if {$lockup eq ""} {
        miss "scan: chain $k passes from [clock_tree $previous] to [clock_tree $item] without a lockup latch"
      } elseif {[[$lockup findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
        miss "scan: lockup [$lockup getName] is not clocked by the launching register"
      }
    }
    set lockup ""
    set previous $item
    incr length
    if {$length > $scan_flops} {
      miss "scan: chain $k loops"
      break
    }
    set net [[$item findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  if {$length > $target_chain_limit} {
    miss "scan: chain $k holds $length registers, limit $target_chain_limit"
  }
}
if {$chained != $scan_flops} {
  miss "scan: the chains hold $chained of $scan_flops scan flops"
}
if {$misses == $scan_misses} {
  pass "scan: $target_chains chains of [join $lengths {, }] registers, lockups at tree changes"
}

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------
set route_misses $misses
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $target_top_layer]} {
      miss "routing: [$net getName] on [$layer getName]"
      break
    }
  }
}
if {$misses == $route_misses} {
  pass "routing: signal wires and pins on Metal1 to $target_top_layer"
}

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses on $odb_file"
  exit 1
}
puts "FLOORPLAN CHECK PASSED on $odb_file"
