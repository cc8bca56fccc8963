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

# DIODES AT THE TOP'S PORTS AND SRAMS
# Each input port of the top gets a diode beside its pin and beside each cell that it drives, for the
# wire outside the top that no check here sees, and each SRAM input one beside its pin, for the
# SRAM's own wire that its LEF does not give (flow/common/diodes.tcl).
source flow/common/diodes.tcl
set port_diodes [add_port_input_diodes $block $diode_master port_diode]
set sram_diodes [add_macro_input_diodes $block $diode_master $macros(ecn_switch) sram_diode]
puts "diodes at the input ports: $port_diodes, at the SRAM inputs: $sram_diodes"
global_connect
detailed_placement -max_displacement {1200 1200}

# NETS ACROSS THE SLICES
# No layer that the top routes on crosses a slice, and the router searches only near a net's own
# bounding box. A net whose driver and loads lie on opposite sides of a slice, all within the
# slice's height (or width), therefore has no way round it and overflows every tile across the
# slice (59 nets and 3,245 of 4,067 overflowing tiles in the first global route). Each such net
# gets a buffer just past the slice's nearer corner, and the buffer drives the loads on the far
# side, so that both parts can be routed as an L round the slice.
proc side_of {slice point axis} {
    lassign $point x y
    set low [expr {$axis eq "x" ? [$slice xMin] : [$slice yMin]}]
    set high [expr {$axis eq "x" ? [$slice xMax] : [$slice yMax]}]
    set value [expr {$axis eq "x" ? $x : $y}]
    return [expr {$value < $low ? -1 : ($value > $high ? 1 : 0)}]
}
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slice_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "ecn_slice" ? [$inst getBBox] : [continue]}}]
set crossing_master [[ord::get_db] findMaster $top_crossing_buffer]
set margin [expr {round($top_crossing_offset_um * [$block getDbUnitsPerMicron])}]
set crossings 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set from [pin_point $driver]
    foreach slice $slice_boxes {
        foreach {axis other} {x y y x} {
            set driver_side [side_of $slice $from $axis]
            if {$driver_side == 0 || [side_of $slice $from $other] != 0} {
                continue
            }
            set far {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set to [pin_point $iterm]
                if {[side_of $slice $to $axis] == -$driver_side && [side_of $slice $to $other] == 0} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} {
                continue
            }
            # waypoint beyond the nearer end of the slice, on the driver's side
            lassign $from x y
            if {$axis eq "x"} {
                set below [expr {$y - [$slice yMin]}]
                set above [expr {[$slice yMax] - $y}]
                set y [expr {$below < $above ? [$slice yMin] - $margin : [$slice yMax] + $margin}]
                set x [expr {$driver_side < 0 ? [$slice xMin] - $margin : [$slice xMax] + $margin}]
            } else {
                set left [expr {$x - [$slice xMin]}]
                set right [expr {[$slice xMax] - $x}]
                set x [expr {$left < $right ? [$slice xMin] - $margin : [$slice xMax] + $margin}]
                set y [expr {$driver_side < 0 ? [$slice yMin] - $margin : [$slice yMax] + $margin}]
            }
            set buffer [odb::dbInst_create $block $crossing_master slice_crossing_$crossings]
            set branch [odb::dbNet_create $block slice_crossing_${crossings}_out]
            $branch setSigType [$net getSigType]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr crossings
        }
    }
}
puts "nets across the slices: $crossings buffered past a slice corner"
global_connect
detailed_placement -max_displacement {1200 1200}

# GLOBAL ROUTE
file delete -force $build/reports/7_grt_congestion.rpt $build/reports/7_grt_congestion_repair.rpt
global_route -congestion_report_file $build/reports/7_grt_congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
# Sign-off's extraction put the long nets from the ring manager to the slices 18% over the global
# route's estimate, and two of their drivers 3% over their capacitance limit (run top-5), so this
# repair keeps 25% in hand.
set top_grt_cap_margin 25
estimate_parasitics -global_routing
set before $build/reports/7_grt_before_repair.txt
tee -quiet -file $before {report_worst_slack -max -digits 3}
tee -quiet -append -file $before {report_tns -digits 3}
tee -quiet -append -file $before {report_worst_slack -min -digits 3}
global_route -start_incremental
repair_design -slew_margin $place_slew_margin -cap_margin $top_grt_cap_margin
global_route -end_incremental

# The timing repair runs on the routes as they stand, and the whole design is routed again after
# it. In an incremental session, run release-5's first setup move stopped on a wrapped edge usage
# (GRT-0229, usage=65535 on a limit of 2,800), also when the design repair's session was closed
# first.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
detailed_placement -max_displacement {1200 1200}
global_route -congestion_report_file $build/reports/7_grt_congestion_repair.rpt

# ANTENNAS
# The repair aims at 70% of the kit's ratio, a margin for what the router's checker does not judge as
# the strict check of the GDS does (flow/check/antenna.sh).
repair_antennas $antenna_diode -iterations $grt_antenna_iterations -ratio_margin 30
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
