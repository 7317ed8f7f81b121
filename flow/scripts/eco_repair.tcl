# ----------------------------------------------------------------
# eco_repair.tcl : slew and capacitance repair on a routed database
# ----------------------------------------------------------------
# Sourced by each level's ECO stage once its database, constraints and routing layers are loaded.
set block [ord::get_db_block]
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
  write_spef $out_dir/6_3_eco_before.spef
  exit
}
read_spef $out_dir/6_3_eco_before.spef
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
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint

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

# Hold on the routed wires, in this session's mode, where the level asks for it
if {$eco_hold} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent -match_cell_footprint
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
if {![llength $changed]} {
  report_hold_share
  write_db $out_dir/6_3_eco.odb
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
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $out_dir/6_3_congestion.rpt

# ----------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------
set_thread_count $route_threads
set route_args [list \
  -output_drc           $out_dir/6_3_eco_drc.rpt \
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
check_antennas -report_file $out_dir/6_3_antennas.txt
check_placement -verbose
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
# Slack is reported by the final stage on extracted wires; estimates on a routed design mislead.
report_hold_share

write_db $out_dir/6_3_eco.odb
