# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Clock gates come only from the wrapper. The hold cell and the double-strength reset flop stay out,
# as in the platform's own list.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# LEVELS
set macros(ecn_slice) {RM_IHPSG13_1P_512x64_c2_bm_bist}
set macros(ecn_switch) {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set hardened(ecn_slice) {}
set hardened(ecn_switch) {ecn_slice}

# SYNTHESIS
set synth_period_ps 8333
set synth_driver sg13g2_buf_4
set synth_load_ff 6.0

# ABC's area script maps for delay at the period given. It is used without its buffering pass,
# because the placer's repair buffers every long net again anyway.
set synth_abc_script {+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c}

# SCAN
set scan_chains(ecn_slice) 4
set scan_band_um 40.0
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_4

# FLOORPLAN
set slice_utilization 0.53
set slice_utilization_tolerance 0.03
set slice_repair_growth 0.08
set slice_width_um 1100.0
# The slice's die height, fixed at RTL freeze from the frozen RTL's synthesis (Physical design plan,
# RTL freeze). The floorplan still derives the height that the cells need, and stops if the cells
# would fill the frozen core beyond the utilization target's tolerance.
set slice_height_um 1693.44
set slice_core_margin_um 10.0
set slice_port_band_um 250.0
set slice_sram_gap_um 50.0
set slice_macro_halo_um 6.0
set slice_mouth_buffer sg13g2_buf_4
set slice_mouth_offset_um 10.0
set slice_mouth_columns 6
set slice_mouth_pitch_um 12.0
set slice_mouth_row_um 3.78

# The global router's tiles are 15 Metal2 tracks (7.2 um) square. An SRAM pin edge that lies just
# above a tile boundary leaves the tile over the pins free, where one inside a tile starves it.
set gcell_um 7.2
set slice_pin_edge_offset_um 0.8
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_corner_avoidance_um 20.0
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set tie_separation_um 5.0

# Global-route adjustments by layer, also read by the placer's routability model.
set layer_adjustment(Metal2) 0.25
set layer_adjustment(Metal3) 0.2
set layer_adjustment(Metal4) 0.1
set layer_adjustment(Metal5) 0.1

# POWER GRID
set pdn_rail_width_um 0.44
set pdn_top1_width_um 2.2
set pdn_top1_pitch_um 75.6
set pdn_top1_offset_um 13.6
set pdn_macro_metal5_width_um 2.0
set pdn_macro_metal5_pitch_um 20.0
set pdn_macro_metal5_offset_um 6.0

# PLACEMENT
set place_density 0.62
set place_pad_left 1
set place_pad_right 1
set place_slew_margin 10
set place_cap_margin 10
set place_max_utilization 70

# CLOCK TREE
# Liberty's fanout limit of 8 applies to the clock nets as well.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 100
set cts_hold_margin_ns 0.05

# GLOBAL ROUTE
# The router takes a tighter Metal2 adjustment than the placer's model above, to leave room for the
# detailed router around the cell pins. The other layers are derated little, because the strip east
# of the SRAMs carries every upright wire of the slice past them, on Metal2 and Metal4, and each SRAM
# channel carries its pins' wires out to the strip on Metal3 and Metal5.
set grt_layer_adjustment(Metal2) 0.55
set grt_layer_adjustment(Metal3) 0.25
set grt_layer_adjustment(Metal4) 0.05
set grt_layer_adjustment(Metal5) 0.05
set antenna_diode sg13g2_antennanp
set grt_antenna_iterations 5
