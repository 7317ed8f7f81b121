# ----------------------------------------------------------------
# top_settings.tcl : imw_top flow settings by stage
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Kit
# ----------------------------------------------------------------
set kit_root                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lef                $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set tech_lef                $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lib(slow)          $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical)       $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast)          $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters            {RM_IHPSG13_1P_256x16_c2_bm_bist}
set rtl_macros              {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set sram_corner(slow)       slow_1p08V_125C
set sram_corner(typical)    typ_1p20V_25C
set sram_corner(fast)       fast_1p32V_m55C
set flow_threads            4

# ----------------------------------------------------------------
# Slice abstract, and the planned outline until the slice exists
# ----------------------------------------------------------------
set slice_master            imw_slice
set slice_instances         {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_macros            {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set slice_width             1125.12
set slice_height            989.10
set slice_pin_span          300.0
set slice_pin_margin        10.0
set slice_north_layer       Metal2
set slice_side_layer        Metal3
set slice_side_pitch        2.52
set slice_strap_width       2.2
set slice_strap_pitch       75.6
set slice_strap_offset      13.6

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
set design_top              imw_top
set synth_period_ps         8695
set synth_driver            sg13g2_buf_4
set synth_load_ff           6.0
set tie_high                {sg13g2_tiehi L_HI}
set tie_low                 {sg13g2_tielo L_LO}
set feed_buffer             {sg13g2_buf_1 A X}
set dont_use_cells          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
set place_site              CoreSite
set row_height              3.78
# Rows start this far inside the south and north edges, beyond the 0.63 um that a rail's via stack reaches,
# and stay on the track grid.
set row_inset               0.84
set site_width              0.48
set track_x_pitch           0.48
set track_y_pitch           0.42
set pocket_width            25.0
set channel_width           30.0
# The strip keeps its release 1.2 width, so the outline stays fixed
set strip_width             665.0
set strip_utilization       0.55
set band_height             30.0
set south_margin            0.0
set macro_halo              10.0
set pocket_cell_inset       4.0
set calendar_gap            20.0
set pin_layer_vertical      Metal2
set pin_layer_horizontal    Metal3
set pin_pitch               2.4
set vertical_pin_size       {0.20 1.00}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
set scan_chain_count        6
set scan_chain_limit        700
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set lockup_master           sg13g2_dllrq_1
set scan_clock_order        {tck clk_fab clk_core}
set scan_band_height        20.0
set scan_pairs              {
  sg13g2_dfrbpq_1           sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2           sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1            sg13g2_sdfrbp_1
  sg13g2_dfrbp_2            sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------
set rail_width              0.44
set tm1_strap_width         2.2
set tm1_strap_pitch         75.6
set tm1_strap_offset        30.0
set tm2_strap_width         3.6
set tm2_strap_pitch         40.0
set tm2_band_inset          4.0
set pocket_strap_width      1.0
set pocket_strap_spacing    1.0
set pocket_strap_offset     0.5
set sram_strap_width        2.0
set sram_strap_pitch        20.0
set sram_strap_offset       5.0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set min_route_layer         Metal2
set max_route_layer         TopMetal1
set place_density           0.60
set timing_driven           1
set routability_driven      1
set mirror_max_pins         100
set tie_separation          5.0
set tie_fanout              8
set tie_radius              35.0
set report_corner           slow

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. A leaf of 8 scan flop
# clock pins (24 fF) and its cluster's wire stays under the 150 ps clock slew at the typical corner with a
# sg13g2_buf_2 up to 69 fF, so the cluster span keeps its wire near 220 um. Tree stages repeat at about the
# delay-optimal spacing of a sg13g2_buf_8 on clock wire.
set cts_buffers             {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_buffer_pattern      sg13g2_buf_*
set cts_root_buffer         sg13g2_buf_8
set cts_tree_buffer         sg13g2_buf_4
set cts_leaf_buffer         sg13g2_buf_2
set cts_cluster_size        8
set cts_cluster_diameter    100
set cts_buffer_distance     200
set cts_gate_master         sg13g2_slgcp_1
set cts_gate_distance       25.0

# Subtrees behind the clock gates take the smallest cell whose load in fF stays under the one at which it
# reaches 120 ps at the typical corner. The wire is twice the group's half perimeter at the clock wire's
# 0.145 fF/um, and the pins are register clock pins or sg13g2_buf_2 inputs.
set cts_stage_cells         {
  sg13g2_buf_2              55
  sg13g2_buf_4              107
  sg13g2_buf_8              217
}
set cts_wire_factor         2.0
set cts_wire_cap            0.145
set cts_sink_pin_load       3.0
set cts_buffer_pin_load     2.6

set core_clock              clk_core
set trunk_buffer            sg13g2_buf_8
set trunk_hub_buffer        sg13g2_buf_16
set trunk_spacing           300.0
set trunk_band_offset       15.0
set trunk_strip_stop        40.0
set delay_buffer            sg13g2_buf_1
set delay_end_buffer        sg13g2_buf_4
set delay_buffer_limit      60
set delay_stage_guess       0.10
set slice_clock_pins        {clk_core}
set slice_rx_clock          clk_rx
set slice_sram_lead         0.30
set slice_balance_tolerance 0.02
set slice_trim_buffers      {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set register_tolerance      0.03
set calendar_clock_lead     0.30
set calendar_tap_buffer     sg13g2_buf_8
set calendar_tap_window     0.80
set calendar_tap_trials     6
set calendar_tap_smaller    {sg13g2_buf_4 sg13g2_buf_2}
set calendar_tap_tolerance  0.05

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------
# Setup reads about 0.6 ns worse at global route than after the tree, so the tree stage repairs with margin.
set slew_margin             20
set cap_margin              20
set cts_setup_margin        0.30
set groute_setup_margin     0.05
set hold_margin             0.05
set hold_setup_margin       0.10
set hold_buffer_percent     10

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set clock_min_layer         Metal3
set route_adjustments       {
  Metal2                    0.65
  Metal3                    0.50
  Metal4                    0.15
  Metal5                    0.15
  TopMetal1                 0.15
}
set route_threads           8
set antenna_cell            sg13g2_antennanp
set antenna_pin             A
set antenna_margin          30
set antenna_rounds          3
set route_end_iter          12
set eco_slew_margin         10
# Sign-off's slow corner scales the extracted capacitance by 1.12, so the routed repair keeps 15% in hand
set eco_cap_margin          15

# ----------------------------------------------------------------
# Fill, stream and views
# ----------------------------------------------------------------
set fill_cells              {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds                $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_lef                [lmap master $sram_masters {format %s/sg13g2_sram/lef/%s.lef $kit_root $master}]
set sram_gds                [lmap master $sram_masters {format %s/sg13g2_sram/gds/%s.gds $kit_root $master}]
