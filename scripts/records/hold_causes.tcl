# ----------------------------------------------------------------
# hold_causes.tcl : hold cells of one level by the path that each one pads
# ----------------------------------------------------------------
# CAUSES_DB=<.odb> openroad -no_init -no_splash -exit hold_causes.tcl
# A hold cell is a hold repair buffer (named hold<N>) or a delay cell. Each hold cell's input is followed back
# through buffers and other hold cells to the pin that drives the path, and its output forward to the pins that
# end it. The start and each end are sorted into kinds: a slice's pin, an SRAM pin, a register, a clock gate, a
# port, or other logic. A cell is counted once, under its start kind and the kind of the ends that it reaches;
# a cell that reaches more than one end kind counts under "mixed". A design that cannot be read, or that has no
# standard cell, ends with exit 2.
source [file join [file dirname [info script]] .. flat design_reader.tcl]
set block [read_design $::env(CAUSES_DB)]
set dbu [$block getDbUnitsPerMicron]
set hold_name   {^hold[0-9]+$}
set hold_master sg13g2_dly*
# CAUSES_DETAIL=1 names each register's clock port, and each ending register's pin
set detail [expr {[info exists ::env(CAUSES_DETAIL)] && $::env(CAUSES_DETAIL)}]

proc is_hold {inst} {
  return [expr {[string match $::hold_master [[$inst getMaster] getName]] || [regexp $::hold_name [$inst getName]]}]
}
# Buffers pass the path through; inverters and logic end the walk.
proc passes {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[is_hold $inst] || [string match sg13g2_buf_* $name]}]
}

# The clock port that a register's clock pin hangs from, through tree buffers, clock gates and inverters
proc clock_root {inst} {
  foreach name {CLK GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set up [$driver getInst]
    set next "NULL"
    foreach name {A CLK} {
      set candidate [$up findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set next [$candidate getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return [[$driver getMTerm] getName]
    }
    set net $next
  }
  return loop
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match RM_IHPSG13_* $name] ? "sram" : "slice"}]
  }
  if {[string match sg13g2_*gcp* $name]} {
    return gate
  }
  if {[$master isSequential]} {
    set root [clock_root $inst]
    if {$::detail && [$iterm isInputSignal]} {
      return "register($root)[[$iterm getMTerm] getName]"
    }
    return [expr {$::detail ? "register($root)" : "register"}]
  }
  return logic
}

# The pin that drives the path through buffers upstream of a net
proc start_kind {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [pin_kind $driver]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return undriven
    }
  }
  return loop
}

# The kinds of the pins that end the path through buffers downstream of a net
proc end_kinds {net kinds_var} {
  upvar $kinds_var kinds
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set kinds port 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        dict set kinds [pin_kind $iterm] 1
      }
    }
  }
}

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]] || ![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    set key "unconnected"
  } else {
    set start [start_kind [$input getNet]]
    set kinds [dict create]
    end_kinds [$output getNet] kinds
    set ends [lsort [dict keys $kinds]]
    set key "$start -> [expr {[llength $ends] == 1 ? [lindex $ends 0] : ([llength $ends] ? "mixed" : "nothing")}]"
  }
  dict incr counts $key
  dict set areas $key [expr {[expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}] + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  puts "no hold cells"
  exit 0
}
puts [format "%-48s %7s %10s %7s" "start -> end" cells "area um2" share]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-48s %7d %10.0f %6.1f%%" $key [dict get $counts $key] [dict get $areas $key] \
    [expr {100.0 * [dict get $areas $key] / $total_area}]]
}
puts [format "%-48s %7d %10.0f" total $total $total_area]
