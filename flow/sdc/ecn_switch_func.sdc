# CLK_CORE
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_FABRIC
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# TEST CONTROLS
# Functional mode holds the scan enable low, and its paths are timed in the shift mode, where it is
# high. Functional mode also takes the resets through their synchronizers. The flow sets
# flow_test_controls_free, so that placement and repair buffer both nets and time the scan paths.
if {![info exists ::flow_test_controls_free]} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode takes the resets through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# MAC STREAMS
set stream_inputs [get_ports {rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tuser rx*_tvalid rx*_link tx*_tready}]
set stream_outputs [get_ports {rx*_tready tx*_tdata[*] tx*_tkeep[*] tx*_tlast tx*_tuser tx*_tvalid}]
set_input_delay {*}$core -max 3.3 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.3 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# MANAGEMENT CPU
set_output_delay {*}$core -max 2.9 [get_ports {ring_status[*] irq}]
set_output_delay {*}$core -min 0.0 [get_ports {ring_status[*] irq}]

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# SCAN PINS
# The scan pins carry nothing in functional mode. Half a period of the chain's own clock keeps them
# constrained. Chain 19 runs on clk_fabric.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set fabric_scan_input [get_ports {scan_in[19]}]
set fabric_scan_output [get_ports {scan_out[19]}]
set_input_delay {*}$core -max 4.167 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.167 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 10.0 $fabric_scan_input
set_input_delay {*}$fabric -min 0.0 $fabric_scan_input
set_output_delay {*}$fabric -max 10.0 $fabric_scan_output
set_output_delay {*}$fabric -min 0.0 $fabric_scan_output

# RESETS
# Both resets are outside pins that assert asynchronously, each released through its own synchronizer,
# so they are bounded rather than timed against a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Hold is not checked on the asynchronous resets, because the synchronizers release them.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CLOCK CROSSINGS
# The register port's request and acknowledge cross through two-flop synchronizers, and its address,
# write data and read data are held stable while the request is up. The read data has no reset, so
# a core reset does not change it either. The bound keeps the held data ahead of the synchronized
# handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold across the crossing is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
