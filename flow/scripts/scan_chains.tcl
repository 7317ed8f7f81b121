# ----------------------------------------------------------------
# scan_chains.tcl : stitch the scan chains in placement order
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
set db           [ord::get_db]
set block        [ord::get_db_block]
set scan_masters [dict values $scan_pairs]

# ----------------------------------------------------------------
# Registers, clock trees and fixed neighbours
# ----------------------------------------------------------------
# The tree of a register is the clock port reached back through clock gates and buffers, with its polarity.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]/fall" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set gate [$driver getInst]
    if {[string match sg13g2_inv* [[$gate getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [$inst getName] passes [$gate getName], which is neither a clock gate nor a buffer"
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is deeper than 16 cells"
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    set tree($inst) [clock_tree $inst]
    lassign [$inst getLocation] x y
    set position($inst) [list $x $y]
  }
}

# A register whose output feeds only the D pin of one other register of its tree (a synchronizer's first
# stage) is followed by that register in the chain, so that no chain ends on it and its output feeds
# nothing else.
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists tree($next)] && $tree($next) eq $tree($flop)
      && ![info exists follower_of($next)] && $next ne $flop} {
    set follower($flop) $next
    set follower_of($next) $flop
  }
}

# Segments: runs of registers that stay together
set segments {}
foreach flop $flops {
  if {[info exists follower_of($flop)]} {
    continue
  }
  set segment [list $flop]
  set seen($flop) 1
  while {[info exists follower($flop)] && ![info exists seen($follower($flop))]} {
    set flop $follower($flop)
    set seen($flop) 1
    lappend segment $flop
  }
  lappend segments $segment
}
foreach flop $flops {
  if {![info exists seen($flop)]} {
    error "register loop through [$flop getName] has no start"
  }
}

# ----------------------------------------------------------------
# Order and cut
# ----------------------------------------------------------------
# Each tree is swept in east-west bands from north to south and cut into one share per chain. A chain
# takes its share of every tree in turn, with the tree of $scan_last_tree last, so that every chain ends
# on one of its registers and the scan outputs leave from the clock that the level above budgets them
# against. A chain changes tree through a lockup latch at each join.
set band_height [expr {$scan_band_height * [$block getDbUnitsPerMicron]}]
set top [lindex [[$block getCoreArea] ur] 1]
set trees [lsort -unique [lmap flop $flops {set tree($flop)}]]
if {$scan_last_tree ni $trees} {
  error "no register is clocked by $scan_last_tree"
}
set trees [concat [lsearch -all -inline -exact -not $trees $scan_last_tree] [list $scan_last_tree]]

set chains [lrepeat $scan_chain_count {}]
foreach clock_tree_name $trees {
  set keyed {}
  set tree_flops 0
  foreach segment $segments {
    if {$tree([lindex $segment 0]) ne $clock_tree_name} {
      continue
    }
    lassign $position([lindex $segment 0]) x y
    set band [expr {int(($top - $y) / $band_height)}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $sweep $segment]
    incr tree_flops [llength $segment]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # Shares as equal as whole segments allow
  set share [expr {int(ceil($tree_flops / double($scan_chain_count)))}]
  set index 0
  set taken 0
  foreach segment $ordered {
    if {$taken > 0 && $taken + [llength $segment] > $share && $index < $scan_chain_count - 1} {
      incr index
      set taken 0
    }
    lset chains $index [concat [lindex $chains $index] $segment]
    incr taken [llength $segment]
  }
}
set chains [lsearch -all -inline -not -exact $chains {}]
foreach chain $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "a chain of [llength $chain] registers exceeds $scan_chain_limit"
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "[llength $chains] chains for $scan_chain_count scan ports"
}

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------
set lockup_cell [$db findMaster $lockup_master]
set tie_cell    [$db findMaster [lindex $tie_high 0]]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $out_dir/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "$scan_in_port\[$k\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "$scan_in_port\[$k\]"]
    $scan_in connect $net
  }
  set previous ""
  puts $report "chain $k length [llength $chain]"

  foreach flop $chain {
    # A lockup latch, open while the launching clock is low, where the chain changes tree
    if {$previous ne "" && $tree($previous) ne $tree($flop)} {
      set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$k"]
      set tie [odb::dbInst_create $block $tie_cell "scan_lockup_${k}_tie"]
      set tie_net [new_net "scan_lockup_${k}_reset_n"]
      [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [new_net "scan_lockup_${k}_q"]
      [$latch findITerm Q] connect $net
      place_beside $latch $previous
      place_beside $tie $previous
      puts $report "  lockup [$latch getName] $tree($previous) to $tree($flop)"
      incr lockups
    }
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
    set previous $flop
    puts $report "  [$flop getName]"
  }

  # The port's placeholder driver (a tie cell, possibly behind a buffer) gives way to the chain
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  set driver_cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match sg13g2_buf* $driver_cell]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } elseif {[string match sg13g2_tie* $driver_cell]} {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  } else {
    error "$scan_out_port\[$k\] is driven by [expr {$driver_cell eq "" ? "nothing" : $driver_cell}], not a placeholder"
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}
close $report

global_connect
puts "scan: [llength $flops] registers in [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }], $lockups lockup latches"

write_db $out_dir/4_2_chains.odb
