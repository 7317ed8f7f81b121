# ----------------------------------------------------------------
# sram_diodes.tcl : a diode beside each driven input of a kit SRAM
# ----------------------------------------------------------------
# The router's antenna check counts only the metal that it lays. Inside each SRAM, the wire from a pin to its
# gates already takes part of the limit: the macro's LEF gives a cumulative ratio of up to 82 for an address pin
# and up to 24 for any other input. A net that the check passes can so break the rule in the GDS. A diode just
# outside the halo, on the edge that the pin lies on, joins the net within a few micrometres of the pin.
#
# Inputs that a tie cell drives get none: a tie serves pins within 40 um of it, which keeps each such wire short,
# and a diode would count against the tie's fanout limit of 8.
#
# Called by the global-route stage of each level before its first global route, with the level's settings.
proc add_sram_input_diodes {block masters diode_master diode_pin halo row_height tie_masters prefix} {
  set dbu       [$block getDbUnitsPerMicron]
  set halo_dbu  [expr {round($halo * $dbu)}]
  set row_dbu   [expr {round($row_height * $dbu)}]
  set width_dbu [$diode_master getWidth]
  set added     0
  set tied      0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set by_tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
          set by_tie 1
        }
      }
      if {$by_tie} {
        incr tied
        continue
      }

      # Just outside the halo, on the macro edge nearest the pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "[$inst getName]/[[$iterm getMTerm] getName]: the pin has no shape"
      }
      set to_bottom [expr {$y - [$box yMin]}]
      set to_top    [expr {[$box yMax] - $y}]
      set to_left   [expr {$x - [$box xMin]}]
      set to_right  [expr {[$box xMax] - $x}]
      set nearest   [tcl::mathfunc::min $to_bottom $to_top $to_left $to_right]
      if {$nearest == $to_bottom} {
        set x [expr {$x - $width_dbu / 2}]
        set y [expr {[$box yMin] - $halo_dbu - $row_dbu}]
      } elseif {$nearest == $to_top} {
        set x [expr {$x - $width_dbu / 2}]
        set y [expr {[$box yMax] + $halo_dbu}]
      } elseif {$nearest == $to_left} {
        set x [expr {[$box xMin] - $halo_dbu - $width_dbu}]
      } else {
        set x [expr {[$box xMax] + $halo_dbu}]
      }
      set diode [odb::dbInst_create $block $diode_master "${prefix}[incr added]"]
      [$diode findITerm $diode_pin] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
  puts "SRAM input diodes: $added at driven inputs, $tied tied inputs left without"
  if {$added == 0} {
    error "no SRAM input took a diode"
  }
  return $added
}
