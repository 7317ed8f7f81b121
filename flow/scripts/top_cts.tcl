# ----------------------------------------------------------------
# top_cts.tcl : imw_top register trees, slice clock trunk, calendar taps
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Late arrival at the slow corner
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Register clock pins of one clock, macros and slices left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {$cell eq $::slice_master || $cell in $::sram_masters} {
      continue
    }
    # The earlier of the rise and fall arrivals is the one that the clock's rising edge makes, inverted or
    # not. Counting from half the period instead misread every register later than that as a falling one.
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
      continue
    }
    lappend arrivals [expr {min($rise, $fall)}]
  }
  return [lsort -real $arrivals]
}

# Wire estimates: placement until the trees are routed globally
set parasitics -placement
proc estimate {} {
  estimate_parasitics $::parasitics
}

# Chains are sized on legal places: legalizing spreads a stacked chain, and its longer wires move its delay.
proc legalize {} {
  detailed_placement
  estimate
}

# A change to the chains, legalized. Once the trees are routed globally, the nets that it touches are routed
# again before the next estimate.
proc chain_change {script} {
  if {$::parasitics eq "-global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
    estimate
  } else {
    uplevel 1 $script
    legalize
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------
# The tree builder would balance the slices and calendars to the top's registers. Their pins are taken off
# clk_core here: the slices hang on a trunk of their own, balanced for their internal insertion delay, and the
# calendars on an earlier tap of the register tree.
set core_bterm [$block findBTerm $core_clock]
set core_net   [$core_bterm getNet]
set slice_pins {}
set calendar_pins {}
set calendars {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $slice_master} {
    lappend slice_pins [list [$iterm getInst] $iterm]
  } else {
    lappend calendar_pins $iterm
    dict lappend calendars [$iterm getInst] $iterm
  }
}
set slice_pins [lmap entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slice_pins] {
  lindex $entry 1
}]
if {[llength $slice_pins] != [llength $slice_instances] || [dict size $calendars] != 2} {
  error "expected [llength $slice_instances] slices and 2 calendars on $core_clock,\
    found [llength $slice_pins] and [dict size $calendars]"
}
foreach iterm [concat $slice_pins $calendar_pins] {
  $iterm disconnect
}
puts "clock pins off the tree: [llength $slice_pins] of slices, [llength $calendar_pins] of calendars"

# ----------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------
# The placer leaves a gate where its enable logic pulls it, up to 600 um from the registers it clocks. A gate
# farther than cts_gate_distance from the centre of its loads moves there, so that its subtree stays short.
set gate_report {}
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]]
  set moved 0
  if {$distance > $cts_gate_distance} {
    $inst setLocation [expr {round($centre_x - [$box getDX] / 2)}] [expr {round($centre_y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
    incr gates_moved
  }
  lappend gate_report [list $inst [llength $xs] $distance]
}
detailed_placement
foreach entry $gate_report {
  lassign $entry inst loads distance
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set box [$inst getBBox]
  set now [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - [tcl::mathop::+ {*}$xs] / [llength $xs]) \
    + abs(([$box yMin] + [$box yMax]) / 2 - [tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  lset gate_report [lsearch -exact -index 0 $gate_report $inst] [list $inst $loads $distance $now]
}
puts "clock gates: [llength $gate_report], $gates_moved moved beside their registers"

# ----------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/gated_trees.tcl
build_gated_trees $cts_gate_master

# ----------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -tree_buf                     $cts_tree_buffer \
  -sink_clustering_buffer       $cts_leaf_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------
# Tree fanout
# ----------------------------------------------------------------
# The tree builder leaves out a branch buffer where the branch is short, so a tree buffer can drive more pins
# than the kit's fanout limit (the leaf cluster size): one tck root drove all 16 of its leaf buffers. Each such
# buffer gets one level below it, a tree buffer for every group of at most that many loads, the groups taken in
# order along the wider spread of the loads and each buffer placed at its group's centre. The tck and clk_fab
# chains are sized afterwards on the finished trees, so the extra level is made up there.
proc split_clock_fanout {limit master} {
  set added 0
  foreach inst [$::block getInsts] {
    if {![string match $::cts_buffer_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    for {set g 0} {$g < $groups} {incr g} {
      set first [expr {$g * $count / $groups}]
      set last  [expr {($g + 1) * $count / $groups - 1}]
      set group [lrange $loads $first $last]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set name "[$inst getName]_fanout_$g"
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $::block "${name}_clk"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr added
    }
    puts "[$inst getName]: $count loads over $limit, split under $groups buffers"
  }
  return $added
}
puts "tree fanout: [split_clock_fanout $cts_cluster_size $cts_tree_buffer] buffers added"

set_propagated_clock [all_clocks]
estimate
set register_mean [mean [register_arrivals $core_clock]]
puts [format "%s register tree: mean arrival %.3f ns" $core_clock $register_mean]

# ----------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------
set net_index 0

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers evenly along a straight path from (x1 y1) to (x2 y2), the last at the far end. The chain takes
# source_net and drives the loads; it returns its buffers. The last stage may take a larger cell for a heavy load.
proc build_chain {name source_net x1 y1 x2 y2 count master loads {last_master ""}} {
  set net $source_net
  set buffers {}
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x1 + ($x2 - $x1) * $k / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $k / double($count)}]
    set cell [expr {$k == $count && $last_master ne "" ? $last_master : $master}]
    set buffer [new_buffer "${name}_$k" $cell $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net "${name}_${k}_clk"]
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffers
}

proc destroy_chain {buffers} {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------
# The tree builder balances the gates against the ungated registers on its own estimate, which leaves the gated
# groups up to 0.44 ns apart. Every group, the ungated registers and each gate's, is then brought to the latest
# group's mean by a chain of small buffers ahead of its clock pin (the gate's, or the ungated tree's root).
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match $::cts_buffer_pattern [[$inst getMaster] getName]] && $output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sinks_mean {sinks} {
  return [mean [lmap iterm $sinks {pin_arrival $iterm}]]
}

proc is_gate {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::cts_gate_master}]
}

# Groups by the pin that their chain goes ahead of: each gate, and the highest buffers with only registers below
proc find_groups {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $iterm]} {
      dict set ::groups $iterm [tree_sinks [[$inst findITerm GCLK] getNet]]
      continue
    }
    set output [$inst findITerm X]
    if {![string match $::cts_buffer_pattern [[$inst getMaster] getName]] || $output eq "NULL"
        || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks [tree_sinks [$output getNet]]
    set gated [llength [lmap sink $sinks {expr {[is_gate $sink] || [[[$sink getInst] getMaster] isBlock] ? 1 : [continue]}}]]
    if {$gated} {
      find_groups [$output getNet]
    } else {
      dict set ::groups $iterm $sinks
    }
  }
}
set groups {}
find_groups $core_net
estimate
set group_means {}
set group_stages {}
set group_chains {}
set group_sources {}
set group_loads {}
dict for {pin sinks} $groups {
  dict set group_means $pin [sinks_mean $sinks]
  dict set group_stages $pin 0
  dict set group_chains $pin {}
  # A gate's chain goes behind it, on its gated clock, so that it toggles only while the gate is open.
  if {[is_gate $pin]} {
    set gated_net [[[$pin getInst] findITerm GCLK] getNet]
    dict set group_sources $pin $gated_net
    dict set group_loads $pin [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } else {
    dict set group_sources $pin [$pin getNet]
    dict set group_loads $pin [list $pin]
  }
}
set group_start $group_means
set group_target [tcl::mathfunc::max {*}[dict values $group_means]]

proc build_group_chain {pin stages} {
  destroy_chain [dict get $::group_chains $pin]
  set source [dict get $::group_sources $pin]
  set inst [$pin getInst]
  set chain {}
  if {$stages > 0} {
    lassign [$inst getLocation] x y
    set chain [build_chain "clock_delay_[string map {. _ \\ {} [ _ ] _} [$inst getName]]" $source [um $x] [um $y] \
      [um $x] [expr {[um $y] + $::row_height}] $stages $::delay_buffer [dict get $::group_loads $pin]]
  } else {
    foreach load [dict get $::group_loads $pin] {
      if {[$load getNet] eq "NULL"} {
        $load connect $source
      }
    }
  }
  dict set ::group_chains $pin $chain
  dict set ::group_stages $pin $stages
}

# A first guess of the stage delay, then each group's own from what its chain added
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {pin mean} $group_means {
    set stages [dict get $group_stages $pin]
    set stage_delay $delay_stage_guess
    if {$stages > 0} {
      set stage_delay [expr {max(0.02, ($mean - [dict get $group_start $pin]) / $stages)}]
    }
    set wanted [expr {max(0, $stages + int(round(($group_target - $mean) / $stage_delay)))}]
    if {$wanted != $stages} {
      build_group_chain $pin $wanted
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  legalize
  dict for {pin sinks} $groups {
    dict set group_means $pin [sinks_mean $sinks]
  }
}
set group_offsets [lmap mean [dict values $group_means] {expr {$mean - $group_target}}]
puts [format "clock groups: %d, %d chain stages, group means %+.3f to %+.3f ns on %.3f ns" \
  [dict size $groups] [tcl::mathop::+ {*}[dict values $group_stages]] [tcl::mathfunc::min {*}$group_offsets] \
  [tcl::mathfunc::max {*}$group_offsets] $group_target]
set register_mean [mean [register_arrivals $core_clock]]

# ----------------------------------------------------------------
# Trunk up the strip
# ----------------------------------------------------------------
# From the clk_core pin at the south centre straight up the strip to a hub in the north band. The calendars'
# halos close the strip's centre line near the band, so the last buffer in the strip stops short of them.
lassign [$core_bterm getFirstPinLocation] found pin_x pin_y
set pin_x   [um $pin_x]
set pin_y   [um $pin_y]
set band_y  0.0
foreach iterm $slice_pins {
  set band_y [expr {max($band_y, [um [[[$iterm getInst] getBBox] yMax]])}]
}
set trunk_y [expr {$band_y + $trunk_band_offset}]
set calendar_y [tcl::mathfunc::min {*}[lmap iterm $calendar_pins {um [[[$iterm getInst] getBBox] yMin]}]]
set strip_top  [expr {$calendar_y - $macro_halo - $trunk_strip_stop}]
set strip_count [expr {max(2, int(ceil(($strip_top - $pin_y) / $trunk_spacing)) + 1)}]
set strip_step  [expr {($strip_top - $pin_y) / ($strip_count - 1)}]
set strip_trunk [build_chain clock_trunk_strip $core_net $pin_x [expr {$pin_y - $strip_step}] $pin_x $strip_top \
  $strip_count $trunk_buffer {}]
set hub [new_buffer clock_trunk_hub $trunk_hub_buffer $pin_x $trunk_y]
[$hub findITerm A] connect [[[lindex $strip_trunk end] findITerm X] getNet]
set hub_net [new_clock_net clock_trunk_hub_clk]
[$hub findITerm X] connect $hub_net
puts [format "strip trunk: %d buffers from %.1f to %.1f um, hub at %.1f %.1f um" \
  $strip_count $pin_y $strip_top $pin_x $trunk_y]

# ----------------------------------------------------------------
# Band branches to the slices
# ----------------------------------------------------------------
# One chain a slice along the band from the hub to a buffer just above the slice's clk_core pin. Chains to
# the inner slices are shorter, so they get more stages until all four pins see the same arrival.
set row_y [expr {$band_y + $row_height}]
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set branch_x($inst) [um $x]
  set branch_stages($inst) [expr {max(1, int(ceil(abs([um $x] - $pin_x) / $trunk_spacing)))}]
  set branch_master($inst) $trunk_buffer
  set branch_chain($inst) {}
}

proc build_branch {iterm} {
  set inst [$iterm getInst]
  destroy_chain $::branch_chain($inst)
  set name "clock_branch_[$inst getName]"
  set buffers [build_chain $name $::hub_net $::pin_x $::trunk_y $::branch_x($inst) $::trunk_y \
    $::branch_stages($inst) $::trunk_buffer [list $iterm]]
  set last [lindex $buffers end]
  $last setLocation [dbu $::branch_x($inst)] [dbu $::row_y]
  $last swapMaster [$::db findMaster $::branch_master($inst)]
  set ::branch_chain($inst) $buffers
}

foreach iterm $slice_pins {
  build_branch $iterm
}

# Stages first: each branch more than a stage early gets as many more as its lag calls for. Then the last
# buffer of each early branch takes the size that brings its pin closest to the latest one.
proc branch_arrivals {} {
  estimate
  return [lmap iterm $::slice_pins {pin_arrival $iterm}]
}

for {set round 0} {$round < 10} {incr round} {
  set arrivals [branch_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set changed 0
  foreach iterm $slice_pins arrival $arrivals {
    set inst [$iterm getInst]
    set stage_delay [expr {$arrival / ($branch_stages($inst) + $strip_count + 1)}]
    set lag [expr {int(($latest - $arrival) / $stage_delay)}]
    if {$lag > 0} {
      incr branch_stages($inst) $lag
      build_branch $iterm
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set arrivals [branch_arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach iterm $slice_pins arrival $arrivals {
  set inst [$iterm getInst]
  set best_error [expr {$latest - $arrival}]
  set best_master $branch_master($inst)
  foreach size $slice_trim_buffers {
    if {$best_error <= $slice_balance_tolerance} {
      break
    }
    set last [lindex $branch_chain($inst) end]
    $last swapMaster [$db findMaster $size]
    estimate
    set error [expr {abs($latest - [pin_arrival $iterm])}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $size
    }
  }
  set branch_master($inst) $best_master
  [lindex $branch_chain($inst) end] swapMaster [$db findMaster $best_master]
}
estimate
set slice_arrivals [lmap iterm $slice_pins {pin_arrival $iterm}]
set slice_arrival [tcl::mathfunc::max {*}$slice_arrivals]
foreach iterm $slice_pins arrival $slice_arrivals {
  set inst [$iterm getInst]
  puts [format "branch %-9s %2d stages, last %-13s pin arrival %.3f ns" [$inst getName] $branch_stages($inst) \
    $branch_master($inst) $arrival]
}

# ----------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------
# The slice's Liberty view gives the earliest and latest of its sinks as the clock pin's min_ and
# max_clock_tree_path. The earliest are the slice's SRAM clock pins, which its tree schedules a fixed lead
# ahead of its register mean, so that mean is the earliest plus the lead. The top's registers are delayed
# until their mean arrival equals the slice pin's arrival plus that delay, so the registers of all five trees
# are clocked together and the calendars, with the same lead, line up with the slices' SRAMs.
proc slice_insertion {file pin} {
  set text [read [set channel [open $file]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach kind {min max} {
    if {$start < 0 || ![regexp -start $start [string map [list KIND $kind] $pattern] $text -> value]} {
      error "$file gives no ${kind}_clock_tree_path for $pin"
    }
    lappend values $value
  }
  return $values
}
set slice_view $::env(SLICE_VIEWS)/${slice_master}_slow.lib
lassign [slice_insertion $slice_view $core_clock] slice_earliest slice_latest
set slice_latency [expr {$slice_earliest + $slice_sram_lead}]
set register_target [expr {$slice_arrival + $slice_latency}]
puts [format "slice insertion %.3f to %.3f ns from its view, register target %.3f ns" \
  $slice_earliest $slice_latest $register_target]

# The port drives the strip trunk and the register tree's root; the delay chain goes between the port and
# that root. Should the register tree be the later one, the chain goes ahead of the hub instead.
set root_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $strip_trunk 0]} {
    lappend root_loads $iterm
  }
}
set delay_stages 0
set delay_chain {}
if {$register_mean < $register_target} {
  set delay_on_registers 1
  set delay_loads $root_loads
  set delay_source $core_net
  lassign [[[lindex $root_loads 0] getInst] getLocation] delay_x delay_y
  set delay_measure {mean [register_arrivals $core_clock]}
  set delay_target $register_target
} else {
  set delay_on_registers 0
  set delay_loads [list [$hub findITerm A]]
  set delay_source [[$hub findITerm A] getNet]
  lassign [$hub getLocation] delay_x delay_y
  set delay_measure {expr {[tcl::mathfunc::max {*}[lmap iterm $slice_pins {pin_arrival $iterm}]] + $slice_latency}}
  set delay_target $register_mean
}

# One stage first to learn its delay, then the count that delay calls for, then one at a time
proc build_delay {stages} {
  chain_change {
    destroy_chain $::delay_chain
    set ::delay_chain [build_chain clock_delay $::delay_source [um $::delay_x] [um $::delay_y] [um $::delay_x] \
      [expr {[um $::delay_y] + $::row_height}] $stages $::delay_buffer $::delay_loads $::delay_end_buffer]
  }
  set ::delay_stages $stages
  return [uplevel #0 $::delay_measure]
}

estimate
set start [uplevel #0 $delay_measure]
if {$start < $delay_target - $register_tolerance} {
  set reached [build_delay 1]
  set stage_delay [expr {max(0.02, $reached - $start)}]
  set reached [build_delay [expr {max(1, int(($delay_target - $start) / $stage_delay))}]]
  set previous $start
  while {$reached < $delay_target - $register_tolerance} {
    if {$delay_stages >= $delay_buffer_limit} {
      error "the clock delay chain reached $delay_buffer_limit stages"
    }
    set previous $reached
    set reached [build_delay [expr {$delay_stages + 1}]]
  }
  if {$delay_stages > 1 && $delay_target - $previous < $reached - $delay_target} {
    set reached [build_delay [expr {$delay_stages - 1}]]
  }
}
estimate
set register_mean [mean [register_arrivals $core_clock]]
puts [format "delay chain: %d x %s, register mean %.3f ns" $delay_stages $delay_buffer $register_mean]


# ----------------------------------------------------------------
# Calendar taps
# ----------------------------------------------------------------
# Each calendar gets one buffer beside its clock pin, fed from the tree net whose arrival at the pin comes
# closest to the register mean less the lead. Taps are chosen here on placement estimates and again once the
# trees are routed globally.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match $::cts_buffer_pattern [[$inst getMaster] getName]]
        || [string match clock_* $name] && ![string match clock_delay* $name]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

# Routed estimates need the changed nets routed again
proc change_tap {script} {
  if {$::parasitics eq "-global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    global_route -end_incremental
  } else {
    uplevel 1 $script
  }
  estimate
}

proc choose_tap {iterm buffer} {
  set input [$buffer findITerm A]
  set target $::calendar_target
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] tap_x tap_y
  change_tap {
    $input disconnect
    $buffer swapMaster [$::db findMaster $::calendar_tap_buffer]
  }

  set candidates {}
  # In tree order, not sorted: a handle's name holds its address, which changes from one run to the next.
  set nets {}
  foreach net [tree_nets $::core_net] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set start [pin_arrival $driver]
    if {$start < $target - $::calendar_tap_window || $start > $target} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [um [expr {abs($driver_x - $pin_x) + abs($driver_y - $tap_y)}]]
    lappend candidates [list [expr {abs($start + 0.15 + 0.0005 * $distance - $target)}] $net]
  }
  if {![llength $candidates]} {
    error "no tree net within $::calendar_tap_window ns ahead of the calendar target"
  }
  set best ""
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$::calendar_tap_trials - 1}]] {
    set net [lindex $entry 1]
    change_tap {
      $input disconnect
      $input connect $net
    }
    set error [expr {abs([pin_arrival $iterm] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  change_tap {
    $input disconnect
    $input connect $best
  }

  # A smaller tap buffer adds delay where the best tap is still early
  foreach size $::calendar_tap_smaller {
    set arrival [pin_arrival $iterm]
    if {$arrival > $target - $::calendar_tap_tolerance} {
      break
    }
    set kept [$buffer getMaster]
    change_tap {
      $buffer swapMaster [$::db findMaster $size]
    }
    if {abs([pin_arrival $iterm] - $target) > abs($arrival - $target)} {
      change_tap {
        $buffer swapMaster $kept
      }
      break
    }
  }
  return $best
}

set calendar_target [expr {$register_mean - $calendar_clock_lead}]
set tap_master [$db findMaster $calendar_tap_buffer]
set calendar_taps {}
dict for {inst pins} $calendars {
  set iterm [lindex $pins 0]
  lassign [$iterm getAvgXY] found pin_cx pin_cy
  set box [$inst getBBox]
  set tap_y [expr {[$box yMin] - [dbu [expr {$macro_halo + $row_height}]]}]
  set name "calendar_tap_[string map {. _} [lindex [split [$inst getName] .] 1]]"
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setLocation [expr {round($pin_cx)}] $tap_y
  $buffer setPlacementStatus PLACED
  set tap_net [new_clock_net "${name}_clk"]
  [$buffer findITerm X] connect $tap_net
  foreach pin $pins {
    $pin connect $tap_net
  }
  choose_tap $iterm $buffer
  lappend calendar_taps [list $iterm $buffer]
}

# ----------------------------------------------------------------
# Port, fabric and test clocks
# ----------------------------------------------------------------
# In shift every clock port carries the one scan clock, so each tree must reach its registers when clk_core
# does. A chain of buffers at each root makes up the clk_core trunk's delay. Each clk_rx pin of a slice is
# matched to that slice's clk_core pin, because the slice lines its two trees up itself and its shift
# sign-off times both pins at one arrival; the view's insertion on both pins is reported as a cross-check.
# The clk_fab and tck registers are matched to the top's clk_core registers. In mission mode these clocks
# are asynchronous and their port budgets follow the trees.
# A chain already in place is sized again from its stage count, its start taken as the arrival less its delay.
proc balance_chain {name source_net loads path measure target {last_master ""} {chain {}}} {
  estimate
  set reached [uplevel #0 $measure]
  set start $reached
  set stages [llength $chain]
  if {$stages > 0} {
    set start [expr {$reached - [pin_arrival [[lindex $chain end] findITerm X]] \
      + [pin_arrival [[lindex $chain 0] findITerm A]]}]
  }
  for {set round 0} {$round < 6} {incr round} {
    set stage_delay $::delay_stage_guess
    if {$stages > 0} {
      set stage_delay [expr {max(0.02, ($reached - $start) / $stages)}]
    }
    set wanted [expr {max(0, $stages + int(round(($target - $reached) / $stage_delay)))}]
    if {$wanted == $stages} {
      break
    }
    if {$wanted > $::delay_buffer_limit} {
      error "the $name chain passed $::delay_buffer_limit stages"
    }
    chain_change {
      destroy_chain $chain
      set chain {}
      if {$wanted > 0} {
        set chain [build_chain $name $source_net {*}$path $wanted $::delay_buffer $loads $last_master]
      } else {
        foreach iterm $loads {
          $iterm connect $source_net
        }
      }
    }
    set stages $wanted
    set reached [uplevel #0 $measure]
  }
  puts [format "%-24s %2d x %s, %.3f ns against %.3f ns" $name $stages $::delay_buffer $reached $target]
  return $chain
}

# The slice's clk_rx tree has no macros, so its registers sit about midway between its earliest and latest
# sink; the report gives their offset from the clk_core registers that this implies.
lassign [slice_insertion $slice_view $slice_rx_clock] rx_earliest rx_latest
set rx_latency [expr {($rx_earliest + $rx_latest) / 2.0}]
puts [format "slice %s insertion %.3f to %.3f ns from its view, registers about %.3f ns" \
  $slice_rx_clock $rx_earliest $rx_latest $rx_latency]

# Each clk_rx port feeds only its slice's clk_rx pin below it. The chain runs from the port to the band just
# above the pin, and the chains of clk_fab and tck from their ports to the roots of their trees, so that no
# long wire hangs on a port or on a small stage.
set port_chains {}
foreach bterm [$block getBTerms] {
  if {![string match ${slice_rx_clock}* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "[$bterm getName] drives [llength $loads] pins, not one slice pin"
  }
  set rx_pin   [lindex $loads 0]
  set core_pin [[$rx_pin getInst] findITerm $core_clock]
  lassign [$bterm getFirstPinLocation] found x y
  lassign [$rx_pin getAvgXY] found pin_x pin_y
  set path [list [um $x] [expr {[um $y] - 3 * $row_height}] [um $pin_x] $row_y]
  set chain [balance_chain "clock_port_[$bterm getName]" $net $loads $path \
    [list pin_arrival $rx_pin] [pin_arrival $core_pin] $delay_end_buffer]
  lappend port_chains [list [$bterm getName] $rx_pin $core_pin $chain $net $loads $path]
}

# clk_fab and tck: the chain goes between the port and the root of the tree that the tree builder made.
set root_chains {}
foreach clock {clk_fab tck} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set path [list [um $port_x] [um $port_y] [um $x] [um $y]]
  set chain [balance_chain "clock_port_$clock" $net $loads $path "mean \[register_arrivals $clock\]" \
    $register_mean $delay_end_buffer]
  lappend root_chains [list $clock $chain $net $loads $path]
}

# ----------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Calendar taps on routed wire
# ----------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set parasitics -global_routing
estimate

# ----------------------------------------------------------------
# Register tree delay and root chains on routed wire
# ----------------------------------------------------------------
# Placement estimates read the slice trunk's long wires about 0.2 ns slower than routing delivers them, and the
# register tree's short wires within a few tens of ps, so a chain sized on them leaves the top's registers late on
# the slices'. Global-route estimates read the slice pins, the register tree and the port chains all slower by
# similar amounts, so the offsets between them come close to the routed ones. The register tree's delay chain is
# therefore sized again here against the slice pins, and so are the chains that follow clk_core for shift:
# clk_fab and tck to the new register mean, and each clk_rx pin to the latest clk_core pin of the slices, the one
# that the routed trim lines the other three up with. The routed ECO checks the register mean once more.
set slice_arrivals [lmap iterm $slice_pins {pin_arrival $iterm}]
set slice_arrival [tcl::mathfunc::max {*}$slice_arrivals]
set register_target [expr {$slice_arrival + $slice_latency}]
set register_mean [mean [register_arrivals $core_clock]]
puts [format "routed estimate: slice pins %s ns, register mean %.3f ns against %.3f ns" \
  [join [lmap arrival $slice_arrivals {format %.3f $arrival}] " "] $register_mean $register_target]
if {$delay_on_registers} {
  set delay_target $register_target
} else {
  set delay_target $register_mean
}
set reached [uplevel #0 $delay_measure]
if {abs($reached - $delay_target) > $register_tolerance} {
  set stage_delay $delay_stage_guess
  if {$delay_stages > 0} {
    set stage_delay [expr {max(0.02, ([pin_arrival [[lindex $delay_chain end] findITerm X]] \
      - [pin_arrival [[lindex $delay_chain 0] findITerm A]]) / $delay_stages)}]
  }
  set best_stages $delay_stages
  set best_error [expr {abs($reached - $delay_target)}]
  for {set round 0} {$round < 6} {incr round} {
    set wanted [expr {max(0, $delay_stages + int(round(($delay_target - $reached) / $stage_delay)))}]
    if {$wanted == $delay_stages} {
      break
    }
    if {$wanted > $delay_buffer_limit} {
      error "the clock delay chain passed $delay_buffer_limit stages"
    }
    set previous $reached
    set previous_stages $delay_stages
    set reached [build_delay $wanted]
    set stage_delay [expr {max(0.02, ($reached - $previous) / ($delay_stages - $previous_stages))}]
    if {abs($reached - $delay_target) < $best_error} {
      set best_error [expr {abs($reached - $delay_target)}]
      set best_stages $delay_stages
    }
  }
  if {$best_stages != $delay_stages} {
    set reached [build_delay $best_stages]
  }
}
set register_mean [mean [register_arrivals $core_clock]]
puts [format "routed estimate: delay chain %d x %s, register mean %.3f ns against %.3f ns" $delay_stages \
  $delay_buffer $register_mean $register_target]

set slice_arrival [tcl::mathfunc::max {*}[lmap iterm $slice_pins {pin_arrival $iterm}]]
set port_chains [lmap entry $port_chains {
  lassign $entry name rx_pin core_pin chain net loads path
  set chain [balance_chain "clock_port_$name" $net $loads $path [list pin_arrival $rx_pin] $slice_arrival \
    $delay_end_buffer $chain]
  list $name $rx_pin $core_pin $chain $net $loads $path
}]
set root_chains [lmap entry $root_chains {
  lassign $entry clock chain net loads path
  set chain [balance_chain "clock_port_$clock" $net $loads $path "mean \[register_arrivals $clock\]" \
    $register_mean $delay_end_buffer $chain]
  list $clock $chain $net $loads $path
}]

set register_mean [mean [register_arrivals $core_clock]]
set calendar_target [expr {$register_mean - $calendar_clock_lead}]
set calendar_report {}
foreach entry $calendar_taps {
  lassign $entry iterm buffer
  lappend calendar_report [list $iterm [choose_tap $iterm $buffer] $buffer]
}
detailed_placement
check_placement -verbose
global_route
estimate

# Lead over the registers that drive each calendar's inputs
set register_names {}
foreach cell [all_registers -cells] {
  set master [get_property [get_property $cell liberty_cell] name]
  if {$master ne $slice_master && $master ni $sram_masters} {
    dict set register_names [get_full_name $cell] 1
  }
}

proc input_leads {iterm} {
  set inst [$iterm getInst]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![string match *CLK [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set clock_arrival [pin_arrival $iterm]
  set leads {}
  foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    if {![dict exists $::register_names [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend leads [expr {$arrival - $clock_arrival}]
      }
    }
  }
  return [lsort -real $leads]
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
set report_file $out_dir/5_cts_clock.txt
set report [open $report_file w]
puts $report "Arrivals are late, at the slow corner, on global route estimates."
foreach clock [all_clocks] {
  set arrivals [register_arrivals [get_name $clock]]
  if {[llength $arrivals] == 0} {
    continue
  }
  puts $report [format "%-9s registers %5d  earliest %.3f  latest %.3f  mean %.3f  spread %.3f ns" \
    [get_name $clock] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach entry $port_chains {
  lassign $entry name rx_pin core_pin chain
  set stages [llength $chain]
  set core_arrival [pin_arrival $core_pin]
  set rx_arrival [pin_arrival $rx_pin]
  puts $report [format "slice    %-9s clk_core pin %.3f ns, registers about %.3f ns (view %.3f)" \
    [[$core_pin getInst] getName] $core_arrival [expr {$core_arrival + $slice_latency}] $slice_latency]
  puts $report [format "slice    %-9s clk_rx   pin %.3f ns, registers about %.3f ns (view %.3f), %+.3f ns on clk_core, %s chain %d stages" \
    [[$rx_pin getInst] getName] $rx_arrival [expr {$rx_arrival + $rx_latency}] $rx_latency \
    [expr {$rx_arrival + $rx_latency - $core_arrival - $slice_latency}] $name $stages]
}
foreach entry $root_chains {
  lassign $entry clock chain
  set stages [llength $chain]
  puts $report [format "chain    %-9s %2d stages to the register tree" $clock $stages]
}
puts $report [format "chain    %-9s %2d stages to the register tree" $core_clock $delay_stages]
foreach entry $calendar_report {
  lassign $entry iterm net buffer
  set arrival [pin_arrival $iterm]
  set leads [input_leads $iterm]
  puts $report [format "calendar %-36s tap %-28s %-13s arrival %.3f ns, lead %.3f ns on the register mean,\
    %.3f to %.3f ns (mean %.3f) on its %d input registers" \
    [[$iterm getInst] getName] [$net getName] [[$buffer getMaster] getName] $arrival [expr {$register_mean - $arrival}] \
    [lindex $leads 0] [lindex $leads end] [mean $leads] [llength $leads]]
}
foreach entry [lsort -real -decreasing -index 2 $gate_report] {
  lassign $entry inst loads before after
  puts $report [format "gate     %-56s %3d loads, %6.1f um from their centre, %6.1f um after moving" \
    [$inst getName] $loads $before $after]
}
close $report
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 3 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]

write_db $out_dir/5_cts.odb
