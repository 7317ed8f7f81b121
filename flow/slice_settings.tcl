# ----------------------------------------------------------------
# slice_settings.tcl : imw_slice flow settings by stage
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Kit
# ----------------------------------------------------------------
set kit_root            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lef            $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set tech_lef            $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lib(slow)      $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)      $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)       $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_gds            $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_masters        {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set sram_lef            {}
set sram_lib(slow)      {}
set sram_lib(fast)      {}
set sram_lib(typ)       {}
set sram_gds            {}
foreach master $sram_masters {
  lappend sram_lef        $kit_root/sg13g2_sram/lef/$master.lef
  lappend sram_lib(slow)  $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend sram_lib(fast)  $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  lappend sram_lib(typ)   $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  lappend sram_gds        $kit_root/sg13g2_sram/gds/$master.gds
}
set flow_threads        4
set route_threads       8

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
set design_top          imw_slice
set design_parameters   {}
set synth_period_ps     8695
set synth_driver        sg13g2_buf_4
set synth_load_ff       6.0
set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}
set feed_buffer         {sg13g2_buf_1 A X}
set dont_use_cells      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
set place_site          CoreSite
set row_height          3.78
set site_width          0.48
set track_x_pitch       0.48
set track_y_pitch       0.42
set core_rows           272
set core_margin_x       5.28
set core_margin_y       7.56
set cell_utilization    0.52
# The outline is fixed at its release 1.2 size, which the 52% start gave, so the
# core width no longer follows the synthesized area
set core_width          1113.60
set macro_halo          10.0
set north_pin_span      300.0
set north_pin_layer     Metal2
set side_pin_layer      Metal3
set pin_edge_margin     10.0

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
set scan_chain_count    7
set scan_chain_limit    700
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_last_tree      clk_core
set lockup_master       sg13g2_dllrq_1
set scan_band_height    30.0
set scan_pairs          {
  sg13g2_dfrbpq_1       sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2       sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1        sg13g2_sdfrbp_1
  sg13g2_dfrbp_2        sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------
set rail_width          0.44
set tm1_strap_width     2.2
set tm1_strap_pitch     75.6
set tm1_strap_offset    13.6
set sram_strap_width    2.0
set sram_strap_pitch    40.0
set sram_strap_offset   10.0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set min_route_layer     Metal2
set max_route_layer     Metal5
set route_adjustments   {
  Metal2                0.65
  Metal3                0.50
  Metal4                0.15
  Metal5                0.15
}
set place_density       0.62
set timing_driven       1
set routability_driven  1
set mirror_max_pins     100
set port_buffer         sg13g2_buf_2
set slew_margin         20
set cap_margin          20
set report_corner       slow

# ----------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------
# A shared tie drives at most the kit's default fanout limit. Clusters form within 35 um, so that legal
# placement leaves every pin within 40 um of its tie. The floorplan counts one tie per six pins.
set tie_fanout          8
set tie_radius          35.0
set tie_pins_per_cell   6

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. The cluster span
# lets 94% of the placed clk_core registers fill a cluster of 8, and the buffer spacing keeps the wire's
# own delay under 10 ps. The builder takes its balancing chains from the root buffer.
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_buffer_pattern  sg13g2_buf_*
set cts_root_buffer     sg13g2_buf_4
set cts_tree_buffer     sg13g2_buf_4
set cts_leaf_buffer     sg13g2_buf_2
set cts_cluster_size    8
set cts_cluster_diameter 80
set cts_buffer_distance 200
set cts_gate_cell       sg13g2_slgcp_1
set cts_gate_distance   20.0

# Clock gates are the builder's macro sinks. Clustered at most in pairs, each gets its own branch rather
# than a shared leaf wire of a millimetre.
set cts_gate_cluster_size 2

# The builder's balance of the gates left their groups up to 0.40 ns apart on clk_core and 0.51 ns on clk_rx
# (run r21, extracted, slow corner), so the groups of both roots are lined up on the latest clk_core group by
# chains of the smallest buffer.
set cts_balance_clocks  {clk_core clk_rx}
set cts_chain_cell      sg13g2_buf_1
set cts_chain_stage     0.10

# Stages behind the clock gates take the smallest cell whose load in fF stays under the one at which it
# reaches 120 ps at the typical corner. The wire is twice the group's half perimeter at the clock wire's
# 0.145 fF/um, and the pins are register clock pins or sg13g2_buf_2 inputs.
set cts_stage_cells     {
  sg13g2_buf_2          55
  sg13g2_buf_4          107
  sg13g2_buf_8          217
}
set cts_wire_factor     2.0
set cts_wire_cap        0.145
set cts_sink_pin_load   3.0
set cts_buffer_pin_load 2.6
set sram_clock_net      clk_core
set sram_clock_lead     0.30
set sram_tap_buffer     sg13g2_buf_8
set sram_tap_window     0.80
set sram_tap_trials     6
set sram_tap_smaller    {sg13g2_buf_4 sg13g2_buf_2}
set sram_tap_tolerance  0.05

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------
# Setup reads about 0.6 ns worse at global route than after the tree, so the tree stage repairs with margin.
set cts_setup_margin    0.30
set hold_margin         0.05
set hold_setup_margin   0.10
set hold_buffer_percent 10

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set groute_setup_margin 0.05
set antenna_cell        sg13g2_antennanp
set antenna_pin         A
set antenna_margin      30
set antenna_rounds      3
set eco_slew_margin     10

# Sign-off's slow corner takes 1.12 times the capacitance of the flow's nominal extraction, so the routed
# repair keeps 15% in hand (a residue output reached 64.44 fF against its 64 fF limit after 10%).
set eco_cap_margin      15
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
