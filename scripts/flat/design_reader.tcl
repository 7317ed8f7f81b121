# ----------------------------------------------------------------
# design_reader.tcl : read a database or a DEF in OpenROAD
# ----------------------------------------------------------------
proc cannot {text} {
  puts "ERROR: cannot check: $text"
  exit 2
}

# A DEF is read on the kit's LEFs and any extra LEF given; a database carries its own.
proc read_design {design {extra_lefs {}}} {
  if {![file readable $design] || [file size $design] == 0} {
    cannot "$design is missing or empty"
  }
  if {[catch {
    if {[file extension $design] eq ".def"} {
      set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
      read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
      read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
      foreach lef [concat [glob $kit_root/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] $extra_lefs] {
        read_lef $lef
      }
      read_def $design
    } else {
      read_db $design
    }
  } message]} {
    cannot "$design: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot "$design holds no block"
  }
  return $block
}

# Standard cells count without fill, decap and taps.
proc is_standard_cell {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
                && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]}]
}
