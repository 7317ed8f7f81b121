# ----------------------------------------------------------------
# shift_eco.tcl : imw_slice hold repair in shift mode on the routed database
# ----------------------------------------------------------------
# Shift hold is repaired after the tree on placement estimates, and the routed ECO that follows repairs hold in
# the mission mode alone. With clk_rx lined up behind the latest clk_core group, the scan inputs into clk_rx
# registers lost their margin on the routed wires (sign-off, fast corner: scan_in[0] to u_rx_reset.stage1 at
# -0.038 ns, 12 endpoints). This stage extracts the routed wires again and repairs every shift endpoint.
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# In shift both clock pins carry the scan clock, and the slice's sign-off times them at one arrival. At the top
# they differ by what the top's trees leave: run r24's working build read a slice's clk_rx pin up to 0.048 ns
# after its clk_core pin at the fast corner, and the flat design 0.015 ns below the slice alone, so that the
# read pointer's synchronizers missed flat hold by up to 0.093 ns. Paths between the two trees' registers,
# either way, are repaired with shift_crossing_margin on top of the hold margin in a second pass.
set shift_crossing_margin 0.08

proc tree_registers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] \
          || [string match sg13g2_*gcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc crossing_endpoints {from_regs to_regs} {
  set sources {}
  foreach name $from_regs {
    # By exact name: register names hold brackets, which a pattern reads as a character class
    set outputs {}
    foreach output {Q Q_N} {
      set pin [sta::find_pin $name/$output]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend outputs $pin
      }
    }
    if {![llength $outputs]} {
      error "register $name has no output pin Q or Q_N"
    }
    lappend sources {*}$outputs
  }
  set targets [dict create]
  foreach name $to_regs {
    # The database escapes brackets in instance names; the timing graph's full names do not.
    dict set targets [string map {\\ ""} $name] 1
  }
  set found {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $targets $cell]} {
      lappend found $pin
    }
  }
  return $found
}

set eco_stage       6_4_shift
set eco_design      0
set eco_hold        1
set eco_hold_margin $hold_margin
if {$::env(ECO_STEP) ne "extract"} {
  set core_regs [tree_registers clk_core]
  set rx_regs   [tree_registers clk_rx]
  set crossing  [concat [crossing_endpoints $core_regs $rx_regs] [crossing_endpoints $rx_regs $core_regs]]
  puts "shift eco: [llength $core_regs] clk_core and [llength $rx_regs] clk_rx registers,\
    [llength $crossing] crossing endpoints"
  if {![llength $core_regs] || ![llength $rx_regs] || ![llength $crossing]} {
    error "no registers or crossing endpoints found on the clock trees"
  }
  set eco_hold_passes [list [list $hold_margin {}] \
    [list [expr {$hold_margin + $shift_crossing_margin}] $crossing]]

  # The nets of the clk_core inputs with tight mission budgets, up to and including their input buffers'
  # outputs, take no delay cell here. This session times shift alone, and a cell there also delays the port's
  # mission paths: run r34's first build put 0.6 ns cells on inner_grant[3] and slice_id[0] and missed func setup
  # by 0.11 ns on the grant feedthrough and the head clock gate. Shift hold on these paths is repaired further
  # along. The port inputs keep theirs, because their only repair point is the port net.
  set held_ports {inner_grant* outer_offer* outer_beat_data* outer_beat_ctrl* slice_id* bist_start}
  set held_nets 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set held 0
    foreach pattern $held_ports {
      if {[string match $pattern [$bterm getName]]} {
        set held 1
      }
    }
    if {!$held} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    incr held_nets
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf* $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          [$output getNet] setDoNotTouch 1
          incr held_nets
        }
      }
    }
  }
  puts "shift eco: $held_nets mission input nets held out of the repair"
}
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
report_checks -path_delay min -group_path_count 4 -format end
report_checks -path_delay min -to $crossing -group_path_count 8 -format end
