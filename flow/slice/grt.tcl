source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_slice {slow typical fast}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ecn_slice_func.sdc
source flow/common/layers.tcl
foreach layer [array names grt_layer_adjustment] {
    set_global_routing_layer_adjustment $layer $grt_layer_adjustment($layer)
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# DIODES AT THE EDGES
# Each input port gets a diode beside its pin and beside each cell that it drives, since the top's
# wire to the pin is not seen here and the top's checker does not see this side; each SRAM input gets
# one beside its pin (flow/common/diodes.tcl).
source flow/common/diodes.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode]
set port_diodes [add_port_input_diodes $block $diode_master port_diode]
set sram_diodes [add_macro_input_diodes $block $diode_master $macros(ecn_slice) sram_diode]
puts "diodes at the input ports: $port_diodes, at the SRAM inputs: $sram_diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Any overflow left after the router's own iterations stops the stage. The report names the tiles,
# and the router writes it only when there is overflow, so an old one is removed first.
file delete -force $build/reports/7_grt_congestion.rpt $build/reports/7_grt_congestion_repair.rpt
global_route -congestion_report_file $build/reports/7_grt_congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
# Routes that take the strip round the SRAMs are longer than the placer's estimate, so the design is
# repaired once more on the routes' parasitics. The nets that repair touches are routed again
# incrementally, and the same overflow rule holds.
estimate_parasitics -global_routing
set before $build/reports/7_grt_before_repair.txt
tee -quiet -file $before {report_worst_slack -max -digits 3}
tee -quiet -append -file $before {report_tns -digits 3}
tee -quiet -append -file $before {report_worst_slack -min -digits 3}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repair.rpt

# Hold is repaired last, on the routes that the setup repair left, because the clock branches that
# enter the channels by their mouths are longer than the placer's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repair.rpt

# ANTENNAS
# The diodes are placed beside the gates that need them, which moves some neighbours, so the moved
# nets are routed again.
# The repair aims at 70% of the kit's ratio, a margin for what the router's checker does not judge as
# the strict check of the GDS does (flow/check/antenna.sh).
repair_antennas $antenna_diode -iterations $grt_antenna_iterations -ratio_margin 30

# The diodes load the long nets round the SRAMs, so their slew is repaired once more. The test
# controls are left free, because repair skips a net that case analysis holds constant, and
# sign-off still judges its slew.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repair.rpt
check_placement -verbose
check_antennas -report_file $build/reports/7_grt_antennas.txt

# SUPPLY PINS OF NEW CELLS
global_connect

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/7_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/7_grt_hold.txt
set srams [get_cells -filter "ref_name == [lindex $macros(ecn_slice) 0]"]
report_checks -path_delay max -corner slow -from $srams -group_path_count 3 -format full_clock_expanded > $build/reports/7_grt_sram_read.txt
set summary $build/reports/7_grt_summary.txt
tee -quiet -file $summary {report_worst_slack -max -digits 3}
tee -quiet -append -file $summary {report_tns -digits 3}
tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
tee -quiet -append -file $summary {report_tns -min -digits 3}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}

write_db $build/7_grt.odb
