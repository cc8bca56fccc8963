# Settings of the top level that flow/settings.tcl does not hold.

# SYNTHESIS
# ABC's newer mapper (&nf) maps the top's wide multiplexers to fewer and faster cells than map does,
# which took the top from 46,791 to about 33,000 cells at the same period.
set top_abc_script {+strash;&get -n;&dch;&nf;&put;topo;stime -c;upsize -c;dnsize -c}

# FLOORPLAN
set top_west_margin_um 100.0   ;# streams of ports 0 and 1 climb here
set top_south_strip_um 60.0    ;# least height of the MAC stream stations under the bottom row
set top_north_strip_um 60.0    ;# least height of the second station of ports 0 and 1
set top_slice_gap_um 50.0      ;# plain channel between neighbouring slices
set top_band_um 300.0          ;# crossbar band between the bottom row and slice 0
set top_core_margin_um 4.0
set top_slice_halo_um 10.0
set top_sram_halo_um 15.0
set top_sram_pin_gap_um 40.0   ;# an SRAM's pin edge to the logic it faces
set top_channel_max_um 50.0    ;# the specification's limit between partitions
set top_unit_density 0.45      ;# cell area over fence area when a fence is sized, before repair
set top_pin_pitch_um 2.0       ;# least pitch of the AHB-Lite pins along the notch

# POWER GRID
set pdn_top2_width_um 2.2
set pdn_top2_pitch_um 75.6
set pdn_top2_offset_um 13.6

# PLACEMENT
set top_place_density 0.60
set top_max_wire_um 800

# SCAN
set top_core_chains {16 17 18}   ;# scan_in and scan_out bits of the top's clk_core chains
set top_fabric_chains {19}       ;# and of its clk_fabric chain

# CLOCK TREE
set top_cts_buffer_distance_um 150
set top_sram_clock_lead_ns 0.7   ;# SRAM clock ahead of the registers' mean arrival

# GLOBAL ROUTE
set top_crossing_buffer sg13g2_buf_8
set top_crossing_offset_um 15.0  ;# waypoint buffers stand this far past a slice's corner
# Every top wire between a slice and the crossbar climbs the 50 um channels and crosses the band, so
# the router keeps most of each layer. Derating Metal2 and Metal3 by 0.65 and 0.5 left overflow that
# fifteen extra rounds did not clear.
set top_grt_layer_adjustment(Metal2) 0.3
set top_grt_layer_adjustment(Metal3) 0.2
set top_grt_layer_adjustment(Metal4) 0.05
set top_grt_layer_adjustment(Metal5) 0.05
