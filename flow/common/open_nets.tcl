# OPEN NETS OF THE LAST ECO ROUND
# Every net that flow/check/open_nets.py finds open in the extraction of the last ECO round loses
# its wires and is routed again, with the rest of the routing kept. Run release-3's top had one such
# net from its detailed route on (tx_user[1]: three of the eight antenna diodes on slice 0's pin
# tx1_user joined to each other but not to the pin), which sign-off's parasitics check failed. The
# router reports no marker for an open net, so the rounds before did not see it. The stage writes
# the database unchanged when the list is empty; the final database's extraction is checked again
# (make spef).
source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)
set source $::env(OPEN_SOURCE)
set target $::env(OPEN_TARGET)

read_libraries $level {slow}
read_db $build/$source.odb
source flow/common/layers.tcl
set block [ord::get_db_block]

set names {}
set list [open $build/reports/${source}_open_nets.txt]
foreach line [split [read $list] \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "open nets: net $name of the list is not in the database"
    }
    lappend names [$net getName]
}
close $list
puts "open nets: [llength $names] nets to route again: [join $names {, }]"

set summary [open $build/reports/${target}_summary.txt w]
puts $summary "nets routed again [llength $names]"
if {[llength $names] > 0} {
    # The nets lose their wires inside an incremental global route, which then gives them new guides.
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    file delete -force {*}[glob -nocomplain $build/reports/${target}_drc.rpt*]
    detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 16 -verbose 1
    set round 0
    while {[check_antennas] && $round < 3} {
        repair_antennas $antenna_diode -iterations 1
        detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 16 -verbose 1
        incr round
    }
    check_antennas -report_file $build/reports/${target}_antennas.txt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set markers 0
    if {[file exists $build/reports/${target}_drc.rpt]} {
        set drc [open $build/reports/${target}_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $drc]]
        close $drc
    }
    puts $summary "router markers $markers"
    puts $summary "antenna rounds $round"
    if {$markers > 0} {
        close $summary
        error "open nets: the route left $markers markers ($build/reports/${target}_drc.rpt)"
    }
}
close $summary
write_db $build/$target.odb
