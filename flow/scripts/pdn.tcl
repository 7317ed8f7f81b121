# ----------------------------------------------------------------
# pdn.tcl : imw_slice power grid, Metal1 to TopMetal1
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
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
# Standard-cell grid
# ----------------------------------------------------------------
# The slice's supply pins are its TopMetal1 straps, which the top joins from TopMetal2.
# Metal5 carries no straps over the cells: beside the rails' via stacks to TopMetal1 it left rails unconnected
# (PDN-0178), so Metal5 stays for signals there and carries the stripes over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over each macro; Metal5 stripes cross them all.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $out_dir/3_pdn.odb
