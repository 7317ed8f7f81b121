# ----------------------------------------------------------------
# top_pdn.tcl : imw_top power grid, Metal1 to TopMetal2
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------
# TopMetal2 straps cross the whole outline and are the top's supply pins. TopMetal1 straps join them to the
# rails of the top's own rows and stop at the slices, whose TopMetal1 straps lie beneath. One VDD and one VSS
# strap run inside the north band, which has TopMetal1 only in short pieces.
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set band_y [expr {max($band_y, [[$inst getBBox] yMax] / double([$block getDbUnitsPerMicron]))}]
  }
}
# Strap offsets count from the core's south edge, which lies above the die's.
set core_y           [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set tm2_strap_offset [expr {fmod($band_y + $tm2_band_inset - $core_y, $tm2_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset $tm2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The end pockets are narrower than the TopMetal1 pitch. One Metal2 pair in each, a pitch apart that spans the
# outline, ties their rails to the band's rails; they feed only tie cells and port buffers.
set die_width    [lindex [ord::get_die_area] 2]
set pocket_pitch [expr {$die_width - 2 * $pocket_strap_offset - 2 * $pocket_strap_width - $pocket_strap_spacing}]
add_pdn_stripe -grid core -layer Metal2 -width $pocket_strap_width -spacing $pocket_strap_spacing \
  -pitch $pocket_pitch -offset $pocket_strap_offset
add_pdn_connect -grid core -layers {Metal1 Metal2}

# ----------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------
# Calendar grid
# ----------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over each macro; Metal5 stripes cross them all.
define_pdn_grid -name calendar -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid calendar -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid calendar -layers {Metal4 Metal5}
add_pdn_connect -grid calendar -layers {Metal5 TopMetal1}

pdngen

write_db $out_dir/3_pdn.odb
