source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch {slow typical fast}
read_db $build/5_place.odb

# SLICE VIEWS
# The top is placed against the slice's early views. From the tree on it takes the routed slice's
# views, so every slice instance moves to the final LEF's master, which differs only in its
# obstructions.
read_lef build/ecn_slice/ecn_slice.lef
set final_slice [[[ord::get_db] findLib ecn_slice] findMaster ecn_slice]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ecn_slice"} {
        $inst swapMaster $final_slice
    }
}

set flow_test_controls_free 1
read_sdc flow/sdc/ecn_switch_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells

# CLOCK TREE
# The slices' clock pins are sinks whose Liberty views state the slice's own insertion delay, so the
# tree reaches them earlier by that much and their flops line up with the top's. The SRAMs join the
# slices on the macro tree, ahead of the top's flops, which gives their read data the time that
# their address paths do not need.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $top_cts_buffer_distance_um \
    -apply_ndr none \
    -repair_clock_nets
detailed_placement -max_displacement {1200 1200}

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc flow/sdc/ecn_switch_func.sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
detailed_placement -max_displacement {1200 1200}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/6_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/6_cts_hold.txt
report_clock_skew > $build/reports/6_cts_skew.txt
set summary $build/reports/6_cts_summary.txt
tee -quiet -file $summary {report_worst_slack -max -digits 3}
tee -quiet -append -file $summary {report_tns -digits 3}
tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
tee -quiet -append -file $summary {report_tns -min -digits 3}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}

write_db $build/6_cts.odb
