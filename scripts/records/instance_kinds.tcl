# ----------------------------------------------------------------
# instance_kinds.tcl : placed instances of a level by kind
# ----------------------------------------------------------------
# Exit 0 with the table, 1 when the database cannot be read or an instance fits no kind.
proc fail {text} {
  puts stderr "instance_kinds: $text"
  exit 1
}

if {![info exists ::env(KINDS_DB)] || ![file readable $::env(KINDS_DB)]} {
  fail "KINDS_DB is not set or not readable"
}
read_db $::env(KINDS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(KINDS_DB) holds no block"
}

# ----------------------------------------------------------------
# Kind of one instance
# ----------------------------------------------------------------
proc drives_reset {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] in {RESET_B SET_B}} {
        return 1
      }
    }
  }
  return 0
}

proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  switch -- [$master getType] {
    BLOCK            { return macro }
    CORE_SPACER      { return filler }
    CORE_ANTENNACELL { return antenna }
  }
  if {[string match sg13g2_tie* $cell]} {
    return [expr {[drives_reset $inst] ? "tie_reset" : "tie_other"}]
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match scan_lockup* $name]} {
    return lockup
  }
  if {[regexp {^(delaybuf_|clock_port_|clock_delay|clock_chain_)} $name]} {
    return clock_delay
  }
  if {[regexp {^(clkbuf_|clkload|clock_|calendar_tap|sram_tap|eco_clock_trim)} $name]
      || [regexp {_clk(_|$)} $name] && [regexp {^sg13g2_(buf|inv)_} $cell]} {
    return clock_tree
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  }
  if {[regexp {^(place|fanout|wire|rebuffer|split|max_cap|max_length|load_slew|eco_macro_buffer)} $name]} {
    return repair_buffer
  }
  return synthesized
}

# ----------------------------------------------------------------
# Count and area by kind
# ----------------------------------------------------------------
set kinds {
  synthesized   "synthesized logic, flops and clock gates"
  tie_reset     "tie cells on the reset pins of reset-less flops"
  tie_other     "other tie cells (macro pins, constant inputs)"
  repair_buffer "timing and electrical repair buffers"
  port_buffer   "port buffers"
  clock_tree    "clock tree buffers and dummy loads"
  clock_delay   "delay chains on clock roots"
  hold          "hold buffers and delay cells"
  lockup        "scan lockup latches"
  antenna       "antenna diodes"
  macro         "macros and hardened blocks (not counted as placed)"
  filler        "filler cells (not counted as placed)"
}
foreach {kind text} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {![info exists count($kind)]} {
    fail "no kind for [$inst getName]"
  }
  incr count($kind)
  set master [$inst getMaster]
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "%-55s %8s %12s" kind instances "area um2"]
set placed 0
foreach {kind text} $kinds {
  puts [format "%-55s %8d %12.0f" $text $count($kind) $area($kind)]
  if {$kind ni {macro filler}} {
    incr placed $count($kind)
  }
}
puts [format "%-55s %8d" "placed standard-cell instances" $placed]
