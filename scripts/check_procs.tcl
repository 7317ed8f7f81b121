# ----------------------------------------------------------------
# check_procs.tcl : miss counting and unit helpers of the checks
# ----------------------------------------------------------------
set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS  $text"
}
proc pass {text} {
  puts "PASS  $text"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# Boxes of a special wire, or of every cut and metal layer of a special via, as {layer x1 y1 x2 y2}
proc sbox_boxes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }]
}

# A box that reaches past the die area counts under its kind, with the farthest reach in dbu
proc note_overhang {kind x1 y1 x2 y2} {
  set die  [[ord::get_db_block] getDieArea]
  set past [expr {max(0, [$die xMin] - $x1, [$die yMin] - $y1, $x2 - [$die xMax], $y2 - [$die yMax])}]
  if {$past > 0} {
    lassign [expr {[info exists ::overhang($kind)] ? $::overhang($kind) : "0 0"}] count worst
    set ::overhang($kind) [list [incr count] [expr {max($worst, $past)}]]
  }
}
