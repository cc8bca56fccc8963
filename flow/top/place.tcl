source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan_chains.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch slow early
read_db $build/4_pdn.odb
# The flow times and repairs with the scan enable and test mode free, so that both nets get a buffer
# tree. Sign-off's modes hold them by case analysis.
set flow_test_controls_free 1
read_sdc flow/sdc/ecn_switch_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Timing-driven placement stops here in its rebuffering (RSZ-2008, "wire step options empty"), so the
# placer is routability-driven only and timing is repaired after it.
global_placement -routability_driven -density $top_place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# TIE CELLS
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation_um $library/$cell/$port
}

# SCAN CHAINS
# Each chain has one clock, so flops are sorted by the clock port that their clock pin traces back
# to, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

array set domain_flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set clock [clock_port [$inst findITerm CLK]]
        if {![info exists domain_flops($clock)]} {
            error "scan flop [$inst getName] is clocked from '$clock'"
        }
        lappend domain_flops($clock) $inst
    }
}
foreach {clock chains} [list clk_core $top_core_chains clk_fabric $top_fabric_chains] {
    set inputs [lmap bit $chains {string cat "scan_in\[$bit\]"}]
    set outputs [lmap bit $chains {string cat "scan_out\[$bit\]"}]
    stitch_scan_chains $domain_flops($clock) scan_en test_mode $inputs $outputs $scan_band_um
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $top_max_wire_um -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_utilization $place_max_utilization

# DETAILED PLACEMENT
# The fences have held every unit in its place through global placement and repair. They are
# dissolved before legalization: the legalizer's fence mode stops on the repair buffers that sit
# over the slices and the notch (DPL-0017), or packs the fences and doubles the wire length. Those
# buffers lie up to about 600 um from a legal row, hence the displacement limit.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
detailed_placement -max_displacement {1200 1200}

# A second, short repair mends the nets and paths whose buffers the legalizer moved.
estimate_parasitics -placement
repair_design -max_wire_length $top_max_wire_um -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -repair_tns 0 -max_utilization $place_max_utilization
detailed_placement -max_displacement {1200 1200}
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb
write_verilog $build/5_place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_place_hold.txt
report_worst_slack -max > $build/reports/5_place_summary.txt
report_tns >> $build/reports/5_place_summary.txt
report_wns >> $build/reports/5_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/5_place_summary.txt
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [open $build/reports/5_place_summary.txt a]
puts $summary [format "top cells %d, cell area %.0f um2 in %.0f um2 of rows (%.1f%%)" \
    $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $summary

# LAYOUT PICTURE
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution [expr {[ord::dbu_to_microns [$die xMax]] / 800.0}] $build/ecn_switch_place.png
