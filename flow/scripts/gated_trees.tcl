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
