# Settings of the top level that flow/settings.tcl does not hold.

# SYNTHESIS
# ABC's newer mapper (&nf) maps the top's wide multiplexers to fewer and faster cells than map does,
# which took the top from 46,791 to about 33,000 cells at the same period.
set top_abc_script {+strash;&get -n;&dch;&nf;&put;topo;stime -c;upsize -c;dnsize -c}

# FLOORPLAN
# Streams of ports 0 and 1 climb the west margin, past their first stations. At 100 um those
# stations stood in fences 43 um wide and 945 um tall, and the margin's vertical tracks ran out
# there: their nets went round by the band, the channel and the south strip (6 mm of route for a
# net of 260 um, 14 ns of slew, global route of run top-5). The outline, set by its height, has
# 700 um to spare across, so the margin takes 100 um of it.
set top_west_margin_um 200.0
set top_south_strip_um 60.0    ;# least height of the MAC stream stations under the bottom row
set top_north_strip_um 60.0    ;# least height of the second station of ports 0 and 1
set top_slice_gap_um 50.0      ;# plain channel between neighbouring slices
set top_band_um 300.0          ;# crossbar band under the notch; with the strips it sizes the outline
# The outline as fixed at RTL freeze (Physical design plan, RTL freeze): the side S of the L's
# bounding square and the height of the bottom row's lower edge. The floorplan still derives both
# from the slice and the stations, and stops if the derived figures exceed these.
set top_side_um 4248.72
set top_bottom_y_um 128.52
# Slice 0 stands this far above the notch's floor, in the height that the north strip left over
# (427 um, of which its stations use 170). The outline stays as frozen. Every wire from the port
# edges of slices 0 and 1 to the crossbar passes between the two slices' east corners: 1,358 nets
# crossed x = 1,205 um there, and the 300 um between them, about 1,070 tracks after derating,
# gave 1,700 of the 2,434 overflowing tiles (global route of run top-4).
set top_slice0_lift_um 200.0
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
# The clock tree's settings stand in flow/top/clock_tree.tcl, which only the clock tree stage reads.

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
