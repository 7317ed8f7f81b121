# ----------------------------------------------------------------
# write_boxes.tcl : instance outlines of a database, by kind
# ----------------------------------------------------------------
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Kind: macro, clock tree, repair or hold buffer, filler, else the first level of the instance name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set name   [$inst getName]
  if {[$master getHeight] > 20 * $dbu} {
    set kind macro
  } elseif {[$master isFiller] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  } elseif {[string match clkbuf* $name] || [string match *clk* [$master getName]]} {
    set kind clock
  } elseif {[string match hold* $name] || [string match *dly* [$master getName]]} {
    set kind hold
  } else {
    set kind [regsub {_[0-9]+$} [lindex [split $name "./"] 0] ""]
    if {![string match u_* $kind]} {
      set kind glue
    }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
