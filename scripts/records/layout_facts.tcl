# ----------------------------------------------------------------
# layout_facts.tcl : outline, pins, supply and scan of a layout
# ----------------------------------------------------------------
# LAYOUT_DB=<6_final.odb> openroad -no_init -no_splash -exit layout_facts.tcl
if {![info exists ::env(LAYOUT_DB)] || ![file readable $::env(LAYOUT_DB)]} {
  puts "layout_facts: set LAYOUT_DB to a readable database"
  exit 2
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc title {text} {
  puts ""
  puts "== $text"
}

puts "database $::env(LAYOUT_DB)"
puts "design   [$block getName]"

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
title outline
puts [format "die   %s x %s um at (%s, %s)" [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
puts [format "core  %s x %s um at (%s, %s)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
puts [format "ratio %.2f" [expr {[$die dx] / double([$die dy])}]]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [list [[$inst getBBox] xMin] $inst]
  }
}
puts [format "%-34s %-32s %-6s %9s %9s %9s %9s" instance master orient x1 y1 x2 y2]
foreach entry [lsort -integer -index 0 $blocks] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "%-34s %-32s %-6s %9s %9s %9s %9s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Gaps between slices, west to east
set slices [lsort -integer -index 0 [lmap entry $blocks {
  expr {[[[lindex $entry 1] getMaster] getName] eq "imw_slice" ? $entry : [continue]}
}]]
if {[llength $slices]} {
  set previous [$die xMin]
  foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    puts [format "gap   %9s to %9s  %8s um  west of %s" [um $previous] [um [$box xMin]] \
      [um [expr {[$box xMin] - $previous}]] [[lindex $entry 1] getName]]
    set previous [$box xMax]
    set slice_top [$box yMax]
  }
  puts [format "gap   %9s to %9s  %8s um  east end" [um $previous] [um [$die xMax]] [um [expr {[$die xMax] - $previous}]]]
  puts [format "band  %9s to %9s  %8s um  above the slices" [um $slice_top] [um [$die yMax]] \
    [um [expr {[$die yMax] - $slice_top}]]]
}

# ----------------------------------------------------------------
# Signal pins by port
# ----------------------------------------------------------------
# Positions are pin centres along the edge that the pin touches
title "signal pins"
proc edge_of {box} {
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# The slice under a north or south pin, if any
proc block_under {x} {
  foreach entry $::blocks {
    if {[[[lindex $entry 1] getMaster] getName] ne "imw_slice"} {
      continue
    }
    set box [[lindex $entry 1] getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return [[lindex $entry 1] getName]
    }
  }
  return ""
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set index 0
  if {![regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name index]} {
    set name [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend ports $name [list $edge [expr {$edge in {north south} ? $x : $y}] \
        [[$box getTechLayer] getName] [um [$box getDX]]x[um [$box getDY]] [$bterm getIoType] $index]
    }
  }
}

# The lowest and highest bit's positions come first, because they show the bit order.
puts [format "%-18s %4s %-3s %-6s %9s %9s %9s %9s %-10s %-10s %s" port pins dir edge low high min max layer size over]
foreach name [lsort -dictionary [dict keys $ports]] {
  set shapes [lsort -integer -index 5 [dict get $ports $name]]
  set edges [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 2}]]
  set sizes [lsort -unique [lmap shape $shapes {lindex $shape 3}]]
  set directions [lsort -unique [lmap shape $shapes {string range [lindex $shape 4] 0 2}]]
  set along [lsort -integer [lmap shape $shapes {lindex $shape 1}]]
  set over ""
  if {$edges in {north south}} {
    set over [lsort -unique [lmap x $along {block_under $x}]]
  }
  puts [format "%-18s %4d %-3s %-6s %9s %9s %9s %9s %-10s %-10s %s" $name [llength $shapes] [join $directions /] \
    [join $edges /] [um [lindex $shapes 0 1]] [um [lindex $shapes end 1]] [um [lindex $along 0]] \
    [um [lindex $along end]] [join $layers /] [join $sizes /] [join $over /]]
}

# ----------------------------------------------------------------
# Supply
# ----------------------------------------------------------------
# Pitch is the step between strap centres of one net. Via landing pads are not straps.
title "supply straps"
puts [format "%-4s %-10s %-10s %6s %8s %9s %9s %9s %s" net layer direction count "width" first last length pitch]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} {
        continue
      }
      set horizontal [expr {[$shape getDX] > [$shape getDY]}]
      set width  [expr {$horizontal ? [$shape getDY] : [$shape getDX]}]
      set centre [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
      set length [expr {$horizontal ? [$shape getDX] : [$shape getDY]}]
      set key [list [[$shape getTechLayer] getName] [expr {$horizontal ? "horizontal" : "vertical"}] $width]
      dict lappend straps $key [list $centre $length]
    }
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction width
    set centres [lsort -unique -integer [lmap strap [dict get $straps $key] {lindex $strap 0}]]
    set lengths [lmap strap [dict get $straps $key] {lindex $strap 1}]
    set pitches {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
      lappend pitches [um [expr {$high - $low}]]
    }
    puts [format "%-4s %-10s %-10s %6d %8s %9s %9s %9s %s" [$net getName] $layer $direction [llength $centres] \
      [um $width] [um [lindex $centres 0]] [um [lindex $centres end]] \
      [um [tcl::mathfunc::max {*}$lengths]] [join [lsort -unique -real $pitches] /]]
  }
}

title "supply pins"
puts [format "%-4s %-10s %6s %s" net layer shapes sizes]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] "[um [$box getDX]]x[um [$box getDY]]"
      }
    }
  }
  foreach layer [lsort [dict keys $shapes]] {
    set sizes [dict get $shapes $layer]
    set counted [lmap size [lsort -unique $sizes] {format "%d of %s" [llength [lsearch -all -exact $sizes $size]] $size}]
    puts [format "%-4s %-10s %6d %s" [$net getName] $layer [llength $sizes] [join $counted ", "]]
  }
}

# Supply shapes beyond the outline
title "supply shapes beyond the outline"
set beyond {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] >= [$die xMin] && [$shape yMin] >= [$die yMin] && [$shape xMax] <= [$die xMax]
          && [$shape yMax] <= [$die yMax]} {
        continue
      }
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      set key [list [$net getName] $layer]
      set low [expr {min([$shape yMin] - [$die yMin], [$shape xMin] - [$die xMin], 0)}]
      set high [expr {max([$shape yMax] - [$die yMax], [$shape xMax] - [$die xMax], 0)}]
      if {[dict exists $beyond $key]} {
        lassign [dict get $beyond $key] count old_low old_high
        dict set beyond $key [list [incr count] [expr {min($low, $old_low)}] [expr {max($high, $old_high)}]]
      } else {
        dict set beyond $key [list 1 $low $high]
      }
    }
  }
}
puts [format "%-4s %-10s %6s %12s %12s" net layer shapes "below/west" "above/east"]
foreach key [lsort [dict keys $beyond]] {
  lassign [dict get $beyond $key] count low high
  puts [format "%-4s %-10s %6d %12s %12s" {*}$key $count [um [expr {-$low}]] [um $high]]
}
if {![dict size $beyond]} {
  puts "none"
}

# Supply vias inside each block's outline
title "supply vias over blocks"
foreach entry $blocks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set counts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        dict incr counts "[$net getName] [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      }
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts [format "%-34s %-28s %6d" [$inst getName] $key [dict get $counts $key]]
  }
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# A register's tree is the clock port behind its buffers, inverters and clock gates, with its edge.
title "scan chains"
proc clock_tree {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]/[expr {$inverted ? "fall" : "rise"}]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    switch -glob $master {
      sg13g2_inv*   { set inverted [expr {!$inverted}]; set input A }
      sg13g2_buf*   { set input A }
      sg13g2_slgcp* { set input CLK }
      default       { error "clock of [[$iterm getInst] getName] passes $master [$gate getName]" }
    }
    set net [[$gate findITerm $input] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc scan_flop {master} {
  return [string match sg13g2_sdf* $master]
}

# Scan steps on a net behind buffers and delay cells
proc next_steps {net} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match *scan_out* [$bterm getName]]} {
      lappend steps [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      lappend steps {*}[next_steps [[$inst findITerm X] getNet]]
    } elseif {[scan_flop $master] && $pin eq "SCD"} {
      lappend steps [list flop $inst]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend steps [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match *scan_in* $pin]} {
      lappend steps [list block $iterm]
    }
  }
  return $steps
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[scan_flop [[$inst getMaster] getName]]} {
    incr scan_total
  }
}

set chained 0
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match *scan_in\\\[* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set runs {}
  set lockups {}
  set previous_tree ""
  set end ""
  while 1 {
    set steps [next_steps $net]
    if {[llength $steps] != 1} {
      error "$port forks or ends after $length registers ([llength $steps] next steps)"
    }
    lassign [lindex $steps 0] kind item
    if {$kind eq "port"} {
      set end [$item getName]
      break
    }
    if {$kind eq "block"} {
      # A slice's own chain, left at its matching scan output
      set inst [$item getInst]
      set out_pin [string map {scan_in scan_out} [[$item getMTerm] getName]]
      set end_steps [next_steps [[$inst findITerm $out_pin] getNet]]
      if {[llength $end_steps] != 1 || [lindex $end_steps 0 0] ne "port"} {
        error "[$inst getName]/$out_pin does not reach one scan output port"
      }
      set end "[[lindex $end_steps 0 1] getName]"
      set runs [list "[$inst getName] [[$item getMTerm] getName] to $out_pin"]
      break
    }
    set tree [clock_tree [$item findITerm [expr {$kind eq "latch" ? "GATE_N" : "CLK"}]]]
    if {$kind eq "latch"} {
      set box [$item getBBox]
      lappend lockups [format "%s after register %d, gate on %s, at (%s, %s)" [$item getName] $length $tree \
        [um [$box xMin]] [um [$box yMin]]]
      set net [[$item findITerm Q] getNet]
      continue
    }
    incr length
    if {$tree ne $previous_tree} {
      lappend runs [list $tree 0]
      set previous_tree $tree
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    if {$length > $scan_total} {
      error "$port loops"
    }
    set net [[$item findITerm Q] getNet]
  }
  incr chained $length
  if {$length > 0} {
    puts [format "%-20s to %-20s %4d registers: %s" $port $end $length \
      [join [lmap run $runs {format "%s %d" {*}$run}] ", "]]
  } else {
    puts [format "%-20s to %-20s through %s" $port $end [lindex $runs 0]]
  }
  foreach lockup $lockups {
    puts "    lockup $lockup"
  }
}
puts "scan registers in the design: $scan_total, in the chains above: $chained"
if {$chained != $scan_total} {
  error "[expr {$scan_total - $chained}] scan registers are in no chain"
}
