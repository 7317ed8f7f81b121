# ----------------------------------------------------------------
# top_scan_stitch.tcl : imw_top scan chains stitched by location
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------
# A flop's tree is the clock port that reaches its CLK pin through buffers, inverters and clock gates, with the
# number of inversions on the way deciding its edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_tree {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_*   { set inverted [expr {!$inverted}]; set input A }
      sg13g2_buf_*   { set input A }
      sg13g2_slgcp_* { set input CLK }
      default        { break }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set scan_masters [dict values $scan_pairs]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set tree($inst) [clock_tree [$inst findITerm CLK]]
}

# ----------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------
# A first stage takes its D from a flop of another tree, or holds a constant D as in a reset synchronizer.
# No chain may end on one.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[info exists ::tree($source)]} {
    return [expr {[lindex $::tree($source) 0] ne [lindex $::tree($inst) 0]}]
  }
  return 0
}

# ----------------------------------------------------------------
# Order
# ----------------------------------------------------------------
# Trees follow one another in a fixed order, falling-edge flops ahead of the rising-edge flops of their clock, so
# each tree is entered once. Inside a tree the flops behind one clock gate run one after another: each gate's
# subtree arrives on its own, so a scan hop from one gate's group to another's needs hold padding for the
# difference, while a hop inside a group rarely does. The groups and the ungated flops, each group at the centre
# of its flops, run in a serpentine over rows of scan_band_height, and so do the flops inside a group.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that drives a flop's clock pin, through buffers and inverters, or "" for an ungated flop
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { return $inst }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Serpentine order of entries {name x y}, by rows of scan_band_height, alternate rows right to left
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry name x y
    set row [expr {int($y) / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set groups {}
foreach inst $flops {
  dict lappend groups $tree($inst) $inst
}
set group_order {}
foreach clock $scan_clock_order {
  foreach edge {fall rise} {
    if {[dict exists $groups [list $clock $edge]]} {
      lappend group_order [list $clock $edge]
    }
  }
}
foreach key [dict keys $groups] {
  if {$key ni $group_order} {
    error "scan flops on clock $key, which has no place in scan_clock_order"
  }
}

set band [expr {round($scan_band_height * $dbu)}]
set sequence {}
set gate_groups 0
foreach key $group_order {
  # Units in database order: a gate's group under the gate's name, an ungated flop under its own
  set members [dict create]
  foreach inst [dict get $groups $key] {
    set gate [clock_gate [$inst findITerm CLK]]
    dict lappend members [expr {$gate eq "" ? "flop [$inst getName]" : "gate [$gate getName]"}] $inst
  }
  set units {}
  dict for {unit insts} $members {
    set xs [lmap inst $insts {lindex [location $inst] 0}]
    set ys [lmap inst $insts {lindex [location $inst] 1}]
    lappend units [list $unit [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    if {[string match "gate *" $unit]} {
      incr gate_groups
    }
  }
  foreach unit [serpentine $units] {
    set insts [dict get $members $unit]
    set entries [lmap inst $insts {concat [list $inst] [location $inst]}]
    lappend sequence {*}[serpentine $entries]
  }
}
puts "scan order: [llength $sequence] flops, $gate_groups clock gate groups kept together"

# ----------------------------------------------------------------
# Chains
# ----------------------------------------------------------------
set total  [llength $sequence]
set length [expr {int(ceil($total / double($scan_chain_count)))}]
if {$length > $scan_chain_limit} {
  error "$total scan flops need chains of $length, over the limit of $scan_chain_limit"
}
set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set chain [lrange $sequence [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
  set last [expr {[llength $chain] - 1}]
  set keep $last
  while {$keep > 0 && [first_stage [lindex $chain $keep]]} {
    incr keep -1
  }
  if {$keep < $last} {
    set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
  }
  lappend chains $chain
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------
# A chain that passes from one tree to another does so through a lockup latch, open while the launching flop's
# clock is low, so the capturing tree sees the bit one half-period late whatever the skew between the trees.
set lockup_cell [$db findMaster $lockup_master]
set tie_cell    [$db findMaster [lindex $tie_high 0]]
set net_index   0

proc new_net {prefix} {
  incr ::net_index
  return [odb::dbNet_create $::block "${prefix}_$::net_index"]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_net]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  lassign [location $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lockup {source data_net chain index} {
  set latch [odb::dbInst_create $::block $::lockup_cell "scan_lockup_${chain}_$index"]
  set tie   [odb::dbInst_create $::block $::tie_cell "scan_lockup_tie_${chain}_$index"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  set tie_net [new_net scan_lockup_reset]
  [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  place_beside $latch $source
  place_beside $tie $source
  return [output_net $latch Q]
}

# Remove buffers and tie cells left driving nothing once a scan output is rewired
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
      return
    }
    set upstream "NULL"
    if {[string match sg13g2_buf_* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    set net $upstream
  }
}

set report [open $out_dir/scan_chains.txt w]
set lockups 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set chain [lindex $chains $i]
  set net [[$block findBTerm "$scan_in_port\[$i\]"] getNet]
  set previous ""
  set trees {}
  foreach inst $chain {
    if {$previous ne "" && [lindex $tree($previous) 0] ne [lindex $tree($inst) 0]} {
      set net [lockup $previous $net $i [incr lockups]]
      puts $report "chain $i lockup scan_lockup_${i}_$lockups"
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    puts $report "chain $i [lindex $tree($inst) 0] [lindex $tree($inst) 1] [$inst getName]"
    if {[lindex $trees end] ne $tree($inst)} {
      lappend trees $tree($inst)
    }
    set previous $inst
  }
  set out [$block findBTerm "$scan_out_port\[$i\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  sweep $old
  puts [format "scan chain %d: %d flops, trees %s" $i [llength $chain] [join [lmap entry $trees {join $entry /}] " > "]]
}
close $report
global_connect
puts "lockup latches: $lockups"

write_db $out_dir/4_2_chains.odb
