# ----------------------------------------------------------------
# handoff_spef.tcl : extracted parasitics of one corner
# ----------------------------------------------------------------
set corner $::env(HANDOFF_CORNER)
set_thread_count 1

read_db $::env(HANDOFF_DB)

# Via resistance per cut layer, as sign-off sets it before extraction
foreach {layer ohms} {
  Cont                  22.0
  Via1                  20.0
  Via2                  20.0
  Via3                  20.0
  Via4                  20.0
  TopVia1               4.0
  TopVia2               2.2
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The rules hold one model. Sign-off scales its capacitance by 1.12 for max RC and 0.88 for min RC and
# leaves resistance alone, so adjust_rc scales ground and coupling capacitance here in the same way.
switch -- $corner {
  slow          { set cap_factor 1.12 }
  typ - typical { set cap_factor 1.0 }
  fast          { set cap_factor 0.88 }
  default       { error "handoff_spef: no corner $corner" }
}
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: $corner, capacitance x $cap_factor, $::env(HANDOFF_SPEF)"
