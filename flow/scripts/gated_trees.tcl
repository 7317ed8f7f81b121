# ----------------------------------------------------------------
# gated_trees.tcl : subtrees behind the clock gates
# ----------------------------------------------------------------
# The builder clusters only nets of 200 sinks or more. Below that it halves the sink region down to leaves
# of 4 or 5 registers under one buffer that drives them all. The subtree behind each clock gate is built here
# instead, as full leaves of up to 8 registers under upper buffers of up to 8 leaves each. The builder then
# skips these nets, but times them when it balances the gates against the ungated registers.
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Smallest cell that drives the group's pins and estimated wire within the slew aim
proc stage_master {group pin_load} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {[llength $group] * $pin_load + $::cts_wire_factor * $span * $::cts_wire_cap}]
  foreach {master limit} $::cts_stage_cells {
    if {$load <= $limit} {
      break
    }
  }
  return [[ord::get_db] findMaster $master]
}

proc add_buffer {block master name location input_net} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

proc build_gated_trees {gate_master} {
  global cts_cluster_size cts_sink_pin_load cts_buffer_pin_load
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
      lappend gates $inst
    }
  }
  set gate_index 0
  set built_nets {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    foreach item $sinks {
      [lindex $item 2] disconnect
    }

    set leaf_count  [expr {([llength $sinks] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set upper_count [expr {($leaf_count + $cts_cluster_size - 1) / $cts_cluster_size}]
    set leaves {}
    foreach group [split_groups $sinks $leaf_count] {
      lappend leaves [concat [centre $group] [list $group]]
    }
    set upper_index 0
    set leaf_index 0
    foreach upper [split_groups $leaves $upper_count] {
      set upper_net [add_buffer $block [stage_master $upper $cts_buffer_pin_load] \
        clkbuf_gate${gate_index}_upper_$upper_index [centre $upper] $gated_net]
      foreach leaf $upper {
        set leaf_net [add_buffer $block [stage_master [lindex $leaf 2] $cts_sink_pin_load] \
          clkbuf_gate${gate_index}_leaf_$leaf_index [lrange $leaf 0 1] $upper_net]
        foreach sink [lindex $leaf 2] {
          [lindex $sink 2] connect $leaf_net
        }
        incr leaf_index
      }
      incr upper_index
    }
    lappend built_nets $gated_net
    foreach upper_iterm [$gated_net getITerms] {
      if {![$upper_iterm isInputSignal]} {
        continue
      }
      set upper_net [[[$upper_iterm getInst] findITerm X] getNet]
      lappend built_nets $upper_net
      foreach leaf_iterm [$upper_net getITerms] {
        if {[$leaf_iterm isInputSignal]} {
          lappend built_nets [[[$leaf_iterm getInst] findITerm X] getNet]
        }
      }
    }
    puts [format "%-52s %4d registers, %2d leaves, %d upper buffers" \
      [$gate getName] [llength $sinks] $leaf_count $upper_count]
    incr gate_index
  }

  foreach net $built_nets {
    cts::set_skip_clock_nets $net
  }
}

# ----------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------
# The builder balances each clock gate on its own estimate of the subtree behind it, which can leave the
# groups of one root 0.4 ns apart. Each group, a gate's registers or the registers below a buffer with no
# gate under it, is brought to the target, by default the latest group's mean, by a chain of chain_cell
# ahead of the group: on the gate's clock for a gate, so that the chain toggles only while the gate is open,
# and at the buffer's input otherwise. Arrivals are late ones at the slow corner on placement estimates.
proc group_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match $::cts_buffer_pattern [[$inst getMaster] getName]] && $output ne "NULL" \
        && [$output getNet] ne "NULL"} {
      lappend sinks {*}[group_sinks [$output getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc group_mean {sinks} {
  set arrivals [lmap iterm $sinks {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Groups by the pin their chain goes ahead of: each gate's clock pin, and each buffer input with only
# registers below
proc find_groups {net gate_master} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $gate_master} {
      set gated_net [[$inst findITerm GCLK] getNet]
      dict set groups $iterm [list $gated_net [group_sinks $gated_net]]
      continue
    }
    set output [$inst findITerm X]
    if {![string match $::cts_buffer_pattern [[$inst getMaster] getName]] || $output eq "NULL" \
        || [$output getNet] eq "NULL"} {
      continue
    }
    set below [group_sinks [$output getNet]]
    set gated 0
    foreach sink $below {
      if {[[[$sink getInst] getMaster] getName] eq $gate_master} {
        set gated 1
        break
      }
    }
    if {$gated} {
      set groups [dict merge $groups [find_groups [$output getNet] $gate_master]]
    } else {
      dict set groups $iterm [list "" $below]
    }
  }
  return $groups
}

proc balance_groups {root_net gate_master chain_cell stage_guess rounds {target ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $chain_cell]
  set root [$root_net getName]
  set groups [find_groups $root_net $gate_master]
  estimate_parasitics -placement
  set start {}
  set stages {}
  set chains {}
  dict for {pin entry} $groups {
    dict set start $pin [group_mean [lindex $entry 1]]
    dict set stages $pin 0
    dict set chains $pin {}
  }
  set means $start
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    dict for {pin entry} $groups {
      lassign $entry gated_net sinks
      set count [dict get $stages $pin]
      set stage_delay $stage_guess
      if {$count > 0} {
        set stage_delay [expr {max(0.02, ([dict get $means $pin] - [dict get $start $pin]) / $count)}]
      }
      set wanted [expr {max(0, $count + int(round(($target - [dict get $means $pin]) / $stage_delay)))}]
      if {$wanted == $count} {
        continue
      }
      set changed 1

      # Loads of the chain: the gate's fanout, or the buffer pin
      if {$gated_net ne ""} {
        set source $gated_net
      } else {
        set source [$pin getNet]
      }
      set old [dict get $chains $pin]
      if {[llength $old]} {
        set loads [lmap iterm [[[[lindex $old end] findITerm X] getNet] getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set source [[[lindex $old 0] findITerm A] getNet]
        foreach buffer $old {
          set net [[$buffer findITerm X] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
      } elseif {$gated_net ne ""} {
        set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set loads [list $pin]
      }
      lassign [[$pin getInst] getLocation] x y
      set net $source
      set chain {}
      for {set k 1} {$k <= $wanted} {incr k} {
        set buffer [odb::dbInst_create $block $master "clock_chain_${root}_${index}_$k"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "clock_chain_${root}_${index}_${k}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend chain $buffer
      }
      foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      incr index
      dict set chains $pin $chain
      dict set stages $pin $wanted
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {pin entry} $groups {
      dict set means $pin [group_mean [lindex $entry 1]]
    }
  }
  set offsets [lmap mean [dict values $means] {expr {$mean - $target}}]
  puts [format "%s: %d groups, %d chain stages, group means %+.3f to %+.3f ns on %.3f ns" [$root_net getName] \
    [dict size $groups] [tcl::mathop::+ {*}[dict values $stages]] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $target]
  return $target
}
