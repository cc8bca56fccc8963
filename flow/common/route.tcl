source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_libraries $level {slow fast}
read_db $build/7_grt.odb
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
source flow/common/layers.tcl

# DETAILED ROUTE
set drt_end_iterations 64
set drt_antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The guides of the global route are kept, so a router that cannot finish leaves its markers in the
# report and stops the stage.
detailed_route \
    -output_drc $build/reports/8_route_drc.rpt \
    -droute_end_iter $drt_end_iterations \
    -drc_report_iter_step 10 \
    -verbose 1

# ANTENNAS
# Diodes go in beside the gates that still break the ratio on the detailed routes, and each round
# routes the touched nets again.
set round 0
while {[check_antennas] && $round < $drt_antenna_rounds} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route \
        -output_drc $build/reports/8_route_drc.rpt \
        -droute_end_iter $drt_end_iterations \
        -verbose 1
    incr round
}
check_antennas -report_file $build/reports/8_route_antennas.txt

# FILL
# Plain fill cells only: the decap cells break the Metal1 spacing next to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
set summary $build/reports/8_route_summary.txt
set markers 0
if {[file exists $build/reports/8_route_drc.rpt]} {
    set drc [open $build/reports/8_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
set report [open $summary w]
puts $report "router markers $markers"
puts $report "antenna rounds $round"
close $report
tee -quiet -append -file $summary {report_design_area}

write_db $build/8_route.odb
