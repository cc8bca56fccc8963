source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_libraries $level {slow typical fast}
read_db $build/8_route.odb
set flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# From the session that extracted the routed database.
read_spef -corner slow $build/8_route_slow.spef
read_spef -corner typical $build/8_route_typical.spef
read_spef -corner fast $build/8_route_fast.spef

set before $build/reports/8_eco_before.txt
tee -quiet -file $before {report_worst_slack -max -digits 3}
tee -quiet -append -file $before {report_tns -digits 3}
tee -quiet -append -file $before {report_worst_slack -min -digits 3}
tee -quiet -append -file $before {report_check_types -max_slew -max_capacitance -violators}

# CELLS BEFORE THE REPAIR
# Each cell's master and place, so that only new, resized or moved cells lose their wires and may
# move in legalization.
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Setup is repaired by sizing alone. New buffers on a routed slice land wherever a row has room,
# which around the SRAM channels is far from their nets, and made the first trial worse (-0.59 to
# -1.05 ns). Hold buffers go in beside their loads.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin_ns
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION OF THE CHANGED CELLS
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED NETS
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
puts "eco: $changed nets lose their wires"
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
}
check_antennas -report_file $build/reports/8_eco_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORTS
set markers 0
if {[file exists $build/reports/8_eco_drc.rpt]} {
    set drc [open $build/reports/8_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
set summary [open $build/reports/8_eco_summary.txt w]
puts $summary "nets rerouted $changed"
puts $summary "router markers $markers"
puts $summary "antenna rounds $round"
close $summary

write_db $build/8_eco.odb
