source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set view $::env(ABSTRACT_VIEW)
set_thread_count $::env(THREADS)

# LEF
if {$view eq "lef"} {
    read_libraries ecn_slice slow
    read_db $build/$::env(ABSTRACT_SOURCE).odb
    write_abstract_lef -bloat_occupied_layers $build/$::env(ABSTRACT_NAME).lef
    exit
}

# LIBERTY FOR ONE CORNER
# The session holds this corner alone, so that the view's clock to output is its own.
read_libraries ecn_slice $view
read_db $build/$::env(ABSTRACT_SOURCE).odb
set abstract_views 1
read_sdc flow/sdc/ecn_slice_func.sdc
# The functional SDC holds test_mode low, which ties the scan outputs low through their AND gates, so
# a view written under it has no arc to scan_out and the top's scan outputs had no start point in
# either mode. The view is written with test_mode free: it then carries the clock-to-output arcs of the
# scan outputs, and the top's own case analysis on test_mode decides which arcs count in each mode.
unset_case_analysis [get_ports test_mode]
source flow/common/layers.tcl

# PARASITICS
# A routed slice is extracted with the kit's rules and its cut resistances, and its capacitance is
# scaled to the corner as sign-off scales it. A placed one is estimated.
if {[scan $::env(ABSTRACT_SOURCE) %d] >= 8} {
    foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $corner_capacitance($view) -gndc_factor $corner_capacitance($view)
    write_spef $build/abstract_$view.spef
    read_spef $build/abstract_$view.spef
} else {
    estimate_parasitics -placement
}

# Before the clock tree (stages 5 and lower) the clock is ideal. Once it is built the view carries
# the slice's own latency, which the top's tree balances against, and no source latency.
if {[scan $::env(ABSTRACT_SOURCE) %d] >= 6} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$view -cell_name ecn_slice $build/$::env(ABSTRACT_NAME)_$view.lib
