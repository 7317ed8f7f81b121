# ----------------------------------------------------------------
# export_level.tcl : netlist and parasitics of one level's database
# ----------------------------------------------------------------
# EXPORT_DB=<.odb> EXPORT_NETLIST=<.v> EXPORT_SPEF=<.spef> openroad -no_init -no_splash -exit export_level.tcl
set kit_root  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set odb_file  $::env(EXPORT_DB)
set netlist   $::env(EXPORT_NETLIST)
set spef      $::env(EXPORT_SPEF)
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# Views of the slow corner
read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Netlist without fill
set block [ord::get_db_block]
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $netlist

# Extracted parasitics once routed, estimated from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  puts "export: $odb_file routed, parasitics extracted to $spef"
} else {
  estimate_parasitics -placement -spef_file $spef
  puts "export: $odb_file not routed, parasitics estimated from placement to $spef"
}
if {![file exists $spef] || [file size $spef] == 0} {
  puts "export: no parasitics written for $odb_file"
  exit 1
}
