source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch {slow typical fast}
read_db $build/6_cts.odb
set flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/ecn_switch_func.sdc
source flow/common/layers.tcl
foreach layer [array names top_grt_layer_adjustment] {
    set_global_routing_layer_adjustment $layer $top_grt_layer_adjustment($layer)
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# DIODES AT THE SLICE EDGES
# The slice's abstract has no antenna values, so a net that crosses its edge can break the ratio in
# the GDS while the checker passes. Each slice input's driver and each gate that a slice output
# drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecn_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set places [list [list [$box xMin] [$box yMin]]]
        } else {
            set places {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                    lappend places [[$other getInst] getLocation]
                }
            }
        }
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master slice_diode_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "diodes at the slice edges: $diodes"
global_connect
detailed_placement -max_displacement {1200 1200}

# GLOBAL ROUTE
file delete -force $build/reports/7_grt_congestion.rpt $build/reports/7_grt_congestion_repair.rpt
global_route -congestion_report_file $build/reports/7_grt_congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
set before $build/reports/7_grt_before_repair.txt
tee -quiet -file $before {report_worst_slack -max -digits 3}
tee -quiet -append -file $before {report_tns -digits 3}
tee -quiet -append -file $before {report_worst_slack -min -digits 3}
global_route -start_incremental
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
detailed_placement -max_displacement {1200 1200}
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations $grt_antenna_iterations
check_placement -verbose
check_antennas -report_file $build/reports/7_grt_antennas.txt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/7_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/7_grt_hold.txt
set summary $build/reports/7_grt_summary.txt
tee -quiet -file $summary {report_worst_slack -max -digits 3}
tee -quiet -append -file $summary {report_tns -digits 3}
tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
tee -quiet -append -file $summary {report_tns -min -digits 3}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}

write_db $build/7_grt.odb
