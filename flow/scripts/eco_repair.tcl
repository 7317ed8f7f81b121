# ----------------------------------------------------------------
# eco_repair.tcl : slew and capacitance repair on a routed database
# ----------------------------------------------------------------
# Sourced by each level's ECO stage once its database, constraints and routing layers are loaded.
set block [ord::get_db_block]
# The stage's name, for its files; a level may run a second ECO in another mode
if {![info exists eco_stage]} {
  set eco_stage 6_3_eco
}
# Slew, capacitance, SRAM pins and clock trims; a hold-only ECO leaves them to the first
if {![info exists eco_design]} {
  set eco_design 1
}
# A hold ECO in another mode repairs slew and capacitance too where it sets eco_electrical, for nets that the
# first ECO's mode holds constant and so does not judge
if {![info exists eco_electrical]} {
  set eco_electrical $eco_design
}
# Hold passes in order, each a margin and the endpoints that it repairs (empty: every endpoint)
if {![info exists eco_hold_passes] && [info exists eco_hold_margin]} {
  set eco_hold_passes [list [list $eco_hold_margin {}]]
}
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------
# Global-route estimates missed long nets into SRAM data pins by up to 40%, so slew and capacitance are
# judged again on the routed wires. Extraction drops the router's patches from the database, so it runs in a
# session of its own ahead of the repair.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $out_dir/${eco_stage}_before.spef
  exit
}
if {![info exists ::load_spef_read]} {
  read_spef $out_dir/${eco_stage}_before.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Instances and their masters ahead of the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
remove_fillers
global_route -start_incremental
if {$eco_electrical} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
}
if {$eco_design} {

  # Clock pin slew
  # The tree builder can leave a tree buffer driving a few sinks far apart, and repair_design leaves clock nets
  # alone. Where a level sets eco_clock_slew, each clock net with a register's or a hardened block's clock pin
  # over it at the slow corner gets its buffer sized up through eco_clock_sizes until the pin comes under it or
  # the sizes end. Clock gates' inputs and the delay chains that line the gated groups up are left as they are,
  # since their delay is what balances the groups. This runs ahead of the clock trims and the hold passes,
  # which then see the new arrivals.
  if {[info exists eco_clock_slew]} {
    set clock_sink_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![string match sg13g2_*gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set clock_sink_pins [get_full_name $pin] 1
      }
    }
    proc worst_sink_slew {sinks} {
      set worst 0.0
      foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      return $worst
    }
    set clock_resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $clock_sink_pins [get_full_name $pin]]} {
            lappend sinks $pin
          }
        }
      }
      set first [worst_sink_slew $sinks]
      if {$first <= $eco_clock_slew} {
        continue
      }
      if {$driver eq "" || [lsearch -exact $eco_clock_sizes [[$driver getMaster] getName]] < 0} {
        puts [format "eco: clock net %s, worst sink slew %.3f ns, driven by no sized buffer" [$net getName] $first]
        continue
      }
      set kept [[$driver getMaster] getName]
      set worst $first
      set index [lsearch -exact $eco_clock_sizes $kept]
      while {$worst > $eco_clock_slew && $index + 1 < [llength $eco_clock_sizes]} {
        incr index
        $driver swapMaster [[ord::get_db] findMaster [lindex $eco_clock_sizes $index]]
        set worst [worst_sink_slew $sinks]
      }
      puts [format "eco: clock net %s, %s %s to %s, worst sink slew %.3f to %.3f ns" [$net getName] \
        [$driver getName] $kept [[$driver getMaster] getName] $first $worst]
      if {[[$driver getMaster] getName] ne $kept} {
        incr clock_resized
      }
    }
    puts "eco: $clock_resized clock buffers sized up"
  }

  # SRAM inputs
  # Sign-off's slow corner reads about 11% more slew than this nominal extraction, and repair_design judges the
  # routed nets on its own estimates. Each SRAM input over eco_macro_slew gets a buffer beside its pin, so that
  # the long wire ends on a cell input with a wider limit.
  set macro_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $eco_macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $eco_macro_slew} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $eco_macro_buffer -load_pins $pin -buffer_name eco_macro_buffer \
        -net_name eco_macro_net -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
        [expr {$y / double([$block getDbUnitsPerMicron])}]]
      puts [format "eco: buffer at %s, %.3f ns" [get_full_name $pin] $slew]
      incr macro_buffers
    }
  }
  puts "eco: $macro_buffers SRAM inputs buffered"

  # SRAM outputs
  # repair_design leaves nets that a macro drives alone. Sign-off's slow corner read 64.44 fF on a residue output
  # (u_residue.u_macro/A_DOUT[14], run r21) where this nominal extraction gives 49.8 fF, against the pin's 64 fF
  # limit. Each SRAM output whose load here exceeds eco_macro_out_cap gets a buffer beside its pin, which then
  # drives the long wire.
  set corner_scene [sta::find_scene slow]
  set output_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $eco_macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set load [expr {[[sta::find_net [$net getName]] capacitance $corner_scene max] * 1e15}]
      if {$load <= $eco_macro_out_cap} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $eco_macro_buffer -net [get_nets [$net getName]] -buffer_name eco_macro_out \
        -net_name eco_macro_out_net -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
        [expr {$y / double([$block getDbUnitsPerMicron])}]]
      puts [format "eco: buffer after %s/%s, %.2f fF" [$inst getName] [[$iterm getMTerm] getName] $load]
      incr output_buffers
    }
  }
  puts "eco: $output_buffers SRAM outputs buffered"

  # Hardened blocks' clock pins
  # Placement estimates balanced the branches to the blocks' clock pins, but long branches came out faster once
  # routed (about 0.2 ns to the end slices at the top). Each pin more than eco_trim_tolerance ahead of the latest
  # gets the buffer size, beside the pin, that brings it closest.
  proc pin_late {inst name} {
    return [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
  }

  proc try_trim {iterm master} {
    set block [ord::get_db_block]
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_name eco_clock_trim -net_name eco_clock_trim_net -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    return [list $old_net $new_net [[$new_net getFirstOutput] getInst]]
  }

  proc undo_trim {iterm trim} {
    lassign $trim old_net new_net buffer
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
  }

  foreach {block_master pin_name} $eco_trim_pins {
    set insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]}}]
    set latest [tcl::mathfunc::max {*}[lmap inst $insts {pin_late $inst $pin_name}]]
    foreach inst $insts {
      set iterm [$inst findITerm $pin_name]
      set best_error [expr {$latest - [pin_late $inst $pin_name]}]
      set best ""
      if {$best_error > $eco_trim_tolerance} {
        foreach master $eco_trim_buffers {
          set trim [try_trim $iterm $master]
          set error [expr {abs($latest - [pin_late $inst $pin_name])}]
          undo_trim $iterm $trim
          if {$error < $best_error} {
            set best_error $error
            set best $master
          }
        }
      }
      if {$best ne ""} {
        try_trim $iterm $best
      }
      puts [format "eco: %s/%s %s, %.3f ns against %.3f ns" [$inst getName] $pin_name \
        [expr {$best eq "" ? "kept" : "trimmed by $best"}] [pin_late $inst $pin_name] $latest]
    }
  }
}

# ----------------------------------------------------------------
# Register tree against the hardened blocks
# ----------------------------------------------------------------
# Where a level sets eco_register_chain, its register tree's delay chain is checked on the extracted wires
# against the hardened blocks' clock pins, after their trims: the registers' mean should come at the latest
# block pin plus eco_register_latency, the blocks' own register latency. A mean later than that by more than
# eco_register_tolerance loses as many of the chain's first stages as the chain's stage delay calls for, always
# keeping its last; an early mean is reported and left, since no stage can be taken from it. The register trees
# of eco_register_followers are then lined up with the new mean, each by taking stages from the front of its
# chain or by adding stages of eco_register_buffer there, as many as its own stage delay calls for.
set eco_nets_touched {}

proc chain_stages {prefix} {
  set block [ord::get_db_block]
  set stages {}
  for {set k 1} {$k < 1000} {incr k} {
    set inst [$block findInst ${prefix}_$k]
    if {$inst eq "NULL"} {
      break
    }
    lappend stages $inst
  }
  return $stages
}

proc chain_stage_delay {stages} {
  set first [get_property [get_pins [[lindex $stages 0] getName]/A] arrival_max_rise]
  set last  [get_property [get_pins [[lindex $stages end] getName]/X] arrival_max_rise]
  return [expr {($last - $first) / [llength $stages]}]
}

# The first count stages leave the chain, and the next stage takes the chain's input net.
proc chain_shorten {stages count} {
  set source [[[lindex $stages 0] findITerm A] getNet]
  set next [[lindex $stages $count] findITerm A]
  $next disconnect
  foreach inst [lrange $stages 0 [expr {$count - 1}]] {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
  $next connect $source
  lappend ::eco_nets_touched $source
}

# count buffers of master between the chain's input net and its first stage, beside that stage
proc chain_lengthen {stages count master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $stages 0]
  lassign [$first getLocation] x y
  set pin [get_pins [$first getName]/A]
  for {set k 1} {$k <= $count} {incr k} {
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_clock_chain \
      -net_name eco_clock_chain_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [[$first findITerm A] getNet] setSigType CLOCK
  }
}

proc register_clock_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $cell] || [string match sg13g2_*gcp* $cell]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise ne "" && $fall ne ""} {
      lappend arrivals [expr {min($rise, $fall)}]
    }
  }
  if {![llength $arrivals]} {
    error "no $clock register arrivals"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

if {$eco_design && [info exists eco_register_chain]} {
  set stages [chain_stages $eco_register_chain]
  if {[llength $stages] < 2} {
    error "the register tree's delay chain $eco_register_chain has [llength $stages] stages"
  }
  lassign $eco_register_pins block_master pin_name
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend pins [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$pins] + $eco_register_latency}]
  set mean [register_clock_mean $eco_register_clock]
  set stage_delay [chain_stage_delay $stages]
  set late [expr {$mean - $target}]
  puts [format "eco: %s register mean %.3f ns, latest %s pin %.3f ns plus %.3f ns, %+.3f ns; chain %s %d stages of %.3f ns" \
    $eco_register_clock $mean $block_master [tcl::mathfunc::max {*}$pins] $eco_register_latency $late \
    $eco_register_chain [llength $stages] $stage_delay]
  set moved 0.0
  if {$late > $eco_register_tolerance} {
    set count [expr {min([llength $stages] - 1, int(round($late / $stage_delay)))}]
    if {$count > 0} {
      set moved [expr {$count * $stage_delay}]
      chain_shorten $stages $count
      puts [format "eco: %s chain %s shortened by %d stages, about %.3f ns" $eco_register_clock \
        $eco_register_chain $count $moved]
    }
  } elseif {$late < -$eco_register_tolerance} {
    puts [format "eco: %s registers %.3f ns early on the blocks, left as they are" $eco_register_clock [expr {-$late}]]
  }
  set register_aim [expr {$mean - $moved}]
  foreach {clock chain} $eco_register_followers {
    set follower [chain_stages $chain]
    if {[llength $follower] < 2} {
      error "the $clock chain $chain has [llength $follower] stages"
    }
    set follower_delay [chain_stage_delay $follower]
    set follower_mean [register_clock_mean $clock]
    set count [expr {int(round(($follower_mean - $register_aim) / $follower_delay))}]
    if {$count > 0} {
      set count [expr {min([llength $follower] - 1, $count)}]
      chain_shorten $follower $count
      set action "shortened by $count stages"
    } elseif {$count < 0} {
      chain_lengthen $follower [expr {-$count}] $eco_register_buffer
      set action "lengthened by [expr {-$count}] stages"
    } else {
      set action kept
    }
    puts [format "eco: %s register mean %.3f ns against %.3f ns, chain %s of %d stages of %.3f ns %s" $clock \
      $follower_mean $register_aim $chain [llength $follower] $follower_delay $action]
  }
}

# ----------------------------------------------------------------
# Setup on the extracted wires
# ----------------------------------------------------------------
# Where a level sets eco_setup_margin, setup is repaired on the extracted wires with that margin, ahead of the
# macro leads and the hold passes, which keep their own setup margin.
if {$eco_design && [info exists eco_setup_margin]} {
  puts [format "eco: setup pass at %.3f ns" $eco_setup_margin]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint
}

# ----------------------------------------------------------------
# Macro clock leads
# ----------------------------------------------------------------
# Macro taps are chosen on global-route estimates, which read the trees up to 0.45 ns slower than the routed
# wires, and unevenly: run r22's flat check read the calendars 0.52 to 0.55 ns ahead of the top's register
# mean and the slices' bank 0 0.15 ns ahead, against a window of 0.2 to 0.5 ns. On the extracted wires, a macro
# more than eco_lead_max ahead gets the chain of small buffers beside its clock pins that brings its lead
# closest to eco_lead_target; one less than eco_lead_min ahead gets the tap buffer size that does.
proc lead_register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $cell] || [string match sg13g2_*gcp* $cell]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise ne "" && $fall ne ""} {
      lappend arrivals [expr {min($rise, $fall)}]
    }
  }
  if {![llength $arrivals]} {
    error "no $clock register arrivals for the macro leads"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc lead_arrival {inst} {
  return [get_property [get_pins [$inst getName]/[lindex $::eco_lead_pins 0]] arrival_max_rise]
}

# The macro's clock pins that the tap net reaches
proc lead_iterms {inst} {
  set found {}
  foreach name $::eco_lead_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# A chain of count buffers between the tap net and the macro's clock pins, beside the first pin
proc lead_chain {inst master count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterms [lead_iterms $inst]
  set old_net [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set pins [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  set added {}
  for {set k 1} {$k <= $count} {incr k} {
    insert_buffer -buffer_cell $master -load_pins $pins -buffer_name clock_chain_lead \
      -net_name clock_chain_lead_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set net [[lindex $iterms 0] getNet]
    $net setSigType CLOCK
    lappend added [[$net getFirstOutput] getInst] $net
  }
  return [list $old_net $added]
}

proc undo_lead_chain {inst chain} {
  lassign $chain old_net added
  foreach iterm [lead_iterms $inst] {
    $iterm disconnect
    $iterm connect $old_net
  }
  foreach {buffer net} $added {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

if {$eco_design && [info exists eco_lead_clock]} {
  set lead_mean [lead_register_mean $eco_lead_clock]
  puts [format "eco: %s register mean %.3f ns on the extracted wires" $eco_lead_clock $lead_mean]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $eco_macro_pattern [[$inst getMaster] getName]] \
        || ![llength [lead_iterms $inst]]} {
      continue
    }
    set lead [expr {$lead_mean - [lead_arrival $inst]}]
    set action kept
    if {$lead > $eco_lead_max} {
      # Early: the chain length that comes closest to the target
      set best_error [expr {abs($lead - $eco_lead_target)}]
      set best 0
      for {set count 1} {$count <= $eco_lead_chain_max} {incr count} {
        set chain [lead_chain $inst $eco_lead_buffer $count]
        set error [expr {abs($lead_mean - [lead_arrival $inst] - $eco_lead_target)}]
        undo_lead_chain $inst $chain
        if {$error < $best_error} {
          set best_error $error
          set best $count
        }
      }
      if {$best} {
        lead_chain $inst $eco_lead_buffer $best
        set action "chain of $best $eco_lead_buffer"
      }
    } elseif {$lead < $eco_lead_min} {
      # Late: the tap buffer's size that comes closest to the target
      set tap [[[lindex [lead_iterms $inst] 0] getNet] getFirstOutput]
      set tap_inst [$tap getInst]
      set kept [[$tap_inst getMaster] getName]
      set best_error [expr {abs($lead - $eco_lead_target)}]
      set best ""
      foreach master $eco_lead_tap_sizes {
        $tap_inst swapMaster [[ord::get_db] findMaster $master]
        set error [expr {abs($lead_mean - [lead_arrival $inst] - $eco_lead_target)}]
        if {$error < $best_error} {
          set best_error $error
          set best $master
        }
      }
      $tap_inst swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $kept : $best}]]
      if {$best ne ""} {
        set action "tap [$tap_inst getName] $kept to $best"
      }
    }
    puts [format "eco: %s lead %.3f ns, %s, now %.3f ns" [$inst getName] $lead $action \
      [expr {$lead_mean - [lead_arrival $inst]}]]
  }
}

# Hold on the routed wires, in this session's mode, where the level asks for it
# A pass that names its endpoints holds every other input pin and output out of the repair.
proc held_out_except {only} {
  set kept [dict create]
  foreach pin $only {
    dict set kept [get_full_name $pin] 1
  }
  set held_out {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {![dict exists $kept [get_full_name $pin]]} {
      lappend held_out $pin
    }
  }
  return [concat $held_out [all_outputs]]
}

if {$eco_hold} {
  foreach pass $eco_hold_passes {
    lassign $pass margin only
    set held_out {}
    if {[llength $only]} {
      set held_out [held_out_except $only]
      # Most input pins end no path; the warning for each of them says only that.
      suppress_message STA 1551
      set_false_path -hold -to $held_out
      unsuppress_message STA 1551
    }
    puts [format "eco: hold pass at %.3f ns on %s" $margin \
      [expr {[llength $only] ? "[llength $only] endpoints" : "every endpoint"}]]
    repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin \
      -max_buffer_percent $hold_buffer_percent -match_cell_footprint
    if {[llength $held_out]} {
      unset_path_exceptions -hold -to $held_out
    }
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $eco_nets_touched] nets rewired"
if {![llength $changed] && ![llength $eco_nets_touched]} {
  report_hold_share
  write_db $out_dir/${eco_stage}.odb
  return
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a changed cell loses its wires and is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique [concat $nets $eco_nets_touched]]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $out_dir/${eco_stage}_congestion.rpt

# ----------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------
set_thread_count $route_threads
set route_args [list \
  -output_drc           $out_dir/${eco_stage}_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]
if {[info exists route_end_iter]} {
  lappend route_args -droute_end_iter $route_end_iter
}
detailed_route {*}$route_args

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas]} {
    break
  }
  puts "antenna round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/${eco_stage}_antennas.txt
check_placement -verbose
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
# Slack is reported by the final stage on extracted wires; estimates on a routed design mislead.
report_hold_share

write_db $out_dir/${eco_stage}.odb
