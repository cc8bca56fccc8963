source flow/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan_chains.tcl
source flow/slice/channels.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_slice slow
read_db $build/4_pdn.odb
read_sdc flow/sdc/ecn_slice_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells

# SRAM COLUMN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($slice_macro_halo_um * $dbu)}]
set column [sram_column]

# READ DATA REGISTERS
# An SRAM read takes most of the cycle, so each register that an SRAM output drives stands next to
# its pin, in the channel that the pins face. The registers are put there ahead of global placement
# and held, so that the logic behind them is placed against their final places.
set held {}
set read_sram [dict create]
foreach macro $column {
    set above [expr {[[$macro getBBox] yMax] + $halo}]
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set pin [$output getBBox]
        foreach load [[$output getNet] getITerms] {
            set register [$load getInst]
            if {[[$register getMaster] findMTerm SCD] ne "NULL"} {
                $register setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $above
                $register setPlacementStatus FIRM
                lappend held $register
                dict set read_sram [$register getName] [lsearch $column $macro]
            }
        }
    }
}
puts "read data registers at SRAM pins: [llength $held]"

# CHANNEL MOUTHS
# Every wire between a lower channel and the rest of the slice leaves by the channel's east end. The
# placer's wire model takes the straight way across the SRAM above instead, and the router then
# overflows there rather than take the detour. So each input of a lower SRAM is buffered at the
# mouth of its channel, and each gate that joins the read data of two SRAMs stands at the mouth of
# the upper one's channel, where the placer sees the wires' real length. Setup repair would take
# the buffers out again, so it runs without buffer removal.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
}
set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]

set mouths [dict create]
set slots [dict create]
for {set index 1} {$index < [llength $column]} {incr index} {
    set macro [lindex $column $index]
    set mouth [channel_mouth $macro]
    dict set mouths $index $mouth
    dict set slots $index 0
    set count 0
    foreach input [$macro getITerms] {
        set net [$input getNet]
        if {[$input isOutputSignal] || $net eq "NULL" || [$net getName] in $clock_nets} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] in $tie_cells} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set buffer [buffer_loads mouth${index}_buffer$count [list $input] [mouth_slot $mouth [dict get $slots $index]]]
        $buffer setPlacementStatus FIRM
        lappend held $buffer
        dict incr slots $index
        incr count
    }
    puts "mouth of the channel of [$macro getName]: $count input buffers"
}

# Read data joins
set joins 0
set gate_inputs [dict create]
set gate_mouth [dict create]
foreach register [lrange $held 0 [expr {[dict size $read_sram] - 1}]] {
    foreach load [[[$register findITerm Q] getNet] getITerms] {
        set gate [$load getInst]
        if {[$gate getPlacementStatus] eq "FIRM" || [[$gate getMaster] isSequential]} {
            continue
        }
        set sources {}
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$input getNet] getITerms] {
                set name [[$driver getInst] getName]
                if {[$driver isOutputSignal] && [dict exists $read_sram $name]} {
                    lappend sources [dict get $read_sram $name]
                }
            }
        }
        set sources [lsort -integer -unique $sources]
        if {[llength $sources] < 2 || ![dict exists $mouths [lindex $sources 0]]} {
            continue
        }
        set index [lindex $sources 0]
        $gate setLocation {*}[mouth_slot [dict get $mouths $index] [dict get $slots $index]]
        dict incr slots $index
        $gate setPlacementStatus FIRM
        lappend held $gate
        incr joins
        foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                dict lappend gate_inputs [[$input getNet] getName] $input
            }
        }
        dict set gate_mouth [$gate getName] $index
    }
}

# The other inputs of the joining gates, such as the select, get one buffer per net at the mouth.
set count 0
dict for {name inputs} $gate_inputs {
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $read_sram [[$driver getInst] getName]]} {
        continue
    }
    set index [dict get $gate_mouth [[[lindex $inputs 0] getInst] getName]]
    set buffer [buffer_loads mouth_select_buffer$count $inputs [mouth_slot [dict get $mouths $index] [dict get $slots $index]]]
    $buffer setPlacementStatus FIRM
    lappend held $buffer
    dict incr slots $index
    incr count
}
puts "read data joins at channel mouths: $joins, with $count buffers for their other inputs"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# TIE CELLS
# One tie cell per load keeps the tied inputs local. The ties are made after global placement, since
# at the floorplan they would stand off the rows beside the SRAMs. The tie repair leaves those of the
# SRAM inputs on rows far from the pins, so each is moved next to its pin, in the channel, as a wire
# from elsewhere would cross an SRAM. Legalization puts them on the nearest free row.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation_um $library/$cell/$port
}
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set above [expr {[[$macro getBBox] yMax] + round($slice_macro_halo_um * $dbu)}]
    foreach input [$macro getITerms] {
        if {[$input isOutputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$input getBBox]
        foreach driver [[$input getNet] getITerms] {
            set tie [$driver getInst]
            if {[[$tie getMaster] getName] in $tie_cells} {
                $tie setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $above
                incr moved
            }
        }
    }
}
puts "SRAM tie cells at their pins: $moved"

# SCAN CHAINS
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $scan_chains(ecn_slice)} {incr chain} {
    lappend scan_ins scan_in\[$chain\]
    lappend scan_outs scan_out\[$chain\]
}
stitch_scan_chains $flops scan_en test_mode $scan_ins $scan_outs $scan_band_um

# REPAIR
# The cells held at the channel mouths still stand on one point each, where the buffering of their
# nets fails (RSZ-2008), so the placement is legalized first. Both modes hold the scan enable
# constant, which hides its tree from repair, so it is freed for the electrical repair alone.
# Legalization then stretches some nets, so the repair is run again on the legal placement, ahead of
# setup repair, and the repaired cells are legalized once more.
detailed_placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization -skip_buffer_removal

# RESET PIN
# The reset pin lies on the port edge, about 700 um from the reset tree that repair builds, and the
# top's driver then sees the whole wire (475 fF and 0.72 ns of slew in run release-3, where the reset
# missed recovery by 0.14 ns). A strong buffer at the pin drives that wire instead.
set reset_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_x [expr {([$reset_box xMin] + [$reset_box xMax]) / 2.0 / $dbu}]
set reset_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 10.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net rst_n -location [list $reset_x $reset_y] \
    -buffer_name reset_pin_buffer -net_name reset_pin

# NETS ACROSS THE SRAMS
buffer_channel_nets place SIGNAL

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/5_place_hold.txt
set srams [get_cells -filter "ref_name == [lindex $macros(ecn_slice) 0]"]
report_checks -path_delay max -from $srams -group_path_count 3 -format full_clock_expanded > $build/reports/5_place_sram_read.txt
set summary $build/reports/5_place_summary.txt
tee -quiet -file $summary {report_worst_slack -max}
tee -quiet -append -file $summary {report_tns}
tee -quiet -append -file $summary {report_wns}
tee -quiet -append -file $summary {report_worst_slack -min}
tee -quiet -append -file $summary {report_tns -min}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}
tee -quiet -append -file $summary {report_cell_usage}

write_db $build/5_place.odb
write_verilog $build/5_place.v
