# ----------------------------------------------------------------
# check_ties.tcl : shared tie cells of a placed level
# ----------------------------------------------------------------
# Sourced by each level's floorplan check, which sets the targets and loads the database and settings.
# Every tie cell drives at most target_tie_fanout pins, each within target_tie_radius of the cell's centre, and
# the reset pins of reset-less registers share at most target_reset_ties of them.
set tie_misses $misses
if {$tie_fanout > $target_tie_fanout || $tie_radius > $target_tie_radius} {
  miss "settings: ties of $tie_fanout pins within $tie_radius um, target $target_tie_fanout within $target_tie_radius um"
}
set ties       0
set reset_ties 0
set largest    0
set farthest   0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    miss "tie [$inst getName]: drives nothing"
    continue
  }
  set box [$inst getBBox]
  set tie_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set tie_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads 0
  set resets 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {hypot([um $x] - $tie_x, [um $y] - $tie_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $target_tie_radius} {
      miss [format "tie %s: %s/%s is %.1f um away" [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
    }
  }
  set loads [expr {$loads + [llength [$net getBTerms]]}]
  set largest [expr {max($largest, $loads)}]
  if {$loads > $target_tie_fanout} {
    miss "tie [$inst getName]: $loads loads, target at most $target_tie_fanout"
  }
  if {$resets > 0} {
    incr reset_ties
  }
}
if {$reset_ties > $target_reset_ties} {
  miss "ties: $reset_ties tie cells on reset pins, target at most $target_reset_ties"
}
if {$misses == $tie_misses} {
  pass [format "ties: %d tie cells, %d on reset pins, at most %d loads each, farthest %.1f um" \
    $ties $reset_ties $largest $farthest]
}
