source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_libraries $level {slow typical fast}
# A round reads the database and parasitics of the stage before it and writes its own.
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set round_name [string range $target 2 end]   ;# eco or eco2, a prefix of the round's own cells
read_db $build/$source.odb
set flow_test_controls_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set eco_port_buffer sg13g2_buf_4
set eco_surplus_hold_margin_ns 0.1   ;# hold slack left after a surplus hold buffer goes
# Setup slack that sizing aims for. Sign-off read the top's paths from slice 0 about 0.06 ns worse
# than the round's own timing on the same parasitics (run top-6: +0.008 here, -0.057 there), where
# the slice's view and its flat netlist part. It read the slice's recovery path from rst_n to the
# management read data 0.055 ns worse (run release-4: +0.028 here, -0.027 there).
set eco_setup_margin_ns [dict get {ecn_slice 0.08 ecn_switch 0.1} $level]
# Weak paths that the repair leaves under the margin are sized up cell by cell
# (flow/common/path_sizing.tcl).
set eco_path_sizing 1
set eco_path_hold_floor_ns 0.1      ;# hold slack that a cell keeps to be upsized on a setup path
# A round's detailed route stops after this many iterations. The router can hold its last few
# markers for hours: run release-1's first round at the top kept two Metal2 shorts from iteration 24
# to 40 (its counts fell to 57 by iteration 12), where the slice's rounds end by iteration 4. Markers
# that a round leaves go to the next round, whose nets named in them lose their wires and are routed
# again in a fresh session (below).
set eco_route_iterations 16
set eco_route_report_step 4          ;# the router's markers are written every few iterations

# EXTRACTED PARASITICS
# From the session that extracted the routed database.
read_spef -corner slow $build/${source}_slow.spef
read_spef -corner typical $build/${source}_typical.spef
read_spef -corner fast $build/${source}_fast.spef

set before $build/reports/${target}_before.txt
tee -quiet -file $before {report_worst_slack -max -digits 3}
tee -quiet -append -file $before {report_tns -digits 3}
tee -quiet -append -file $before {report_worst_slack -min -digits 3}
tee -quiet -append -file $before {report_check_types -max_slew -max_capacitance -violators}

# NETS BEFORE THE REPAIR
# Each cell's master and place, and each net's pins, so that only new, resized or moved cells may
# move in legalization, and only nets whose pins changed lose their wires.
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
# NETS WITH MARKERS
# Every net that the source stage's router report names loses its wires with the changed nets. A
# name that is not in the database stops the round.
set marker_nets [dict create]
set marker_report $build/reports/${source}_drc.rpt
if {[file exists $marker_report]} {
    set report [open $marker_report]
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach item [regexp -all -inline {\S+} $sources] {
            if {![string match net:* $item]} {
                continue
            }
            set name [string range $item 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: net $name of a marker in $marker_report is not in the database"
            }
            dict set marker_nets [$net getName] 1
        }
    }
    close $report
}
puts "eco: [dict size $marker_nets] nets named in the markers of $source"
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# REWIRED NETS
# A net whose pins change in the session loses its extracted network, and the repair then times it
# with no wire. In run release-7 the top's second round swapped pins on the ring manager's worst path
# and read +0.107 ns, where the extraction of its reroute read -0.137 ns; a buffer put in after the
# path's nand4_1 on the first round's database read 0 fF of wire on the net that it took over, whose
# extraction gives 70 fF. At the top, a net that a round
# rewires therefore keeps the wire capacitance of its extraction as a lumped load (set_load, slow for
# setup and fast for hold) until it is routed again, and the repair sizes cells but swaps no pins,
# since a swap rewires nets inside the repair. The slice's rounds run as in run release-7, whose
# sign-off read the slice's extraction at +0.066 ns; changing them rebuilds the slice and, through
# its views, the top from its clock tree.
set eco_rewired_loads [dict get {ecn_slice 0 ecn_switch 1} $level]
proc extracted_wire_loads {net_name} {
    set loads {}
    foreach corner {slow fast} {
        tee -quiet -variable ::eco_net_report [list report_net -corner $corner -digits 5 $net_name]
        if {![regexp {Wire capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\s} $::eco_net_report -> low high]} {
            error "eco: no wire capacitance for net $net_name in:\n$::eco_net_report"
        }
        lappend loads [expr {$high eq "" ? $low : max($low, $high)}]
    }
    return $loads
}
proc keep_wire_loads {net_name loads} {
    if {!$::eco_rewired_loads} {
        return
    }
    set net [get_nets -quiet $net_name]
    if {[llength $net] != 1} {
        error "eco: net $net_name not found for its wire load"
    }
    lassign $loads slow fast
    set_load -max $slow $net
    set_load -min $fast $net
}

# INCREMENTAL GLOBAL ROUTE
# Opened ahead of every edit, so that the nets that the port and driver buffers below create get
# guides too. A net created before it gets none, and the detailed route leaves it without wires.
global_route -start_incremental

# PORT BUFFERS
# Every output port that switches leaves through a buffer. A port that a logic gate drives (the
# gates that hold the scan outputs low, in databases stitched before they had their buffer) gets one
# beside the gate.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate [$driver getInst]
    set loads [extracted_wire_loads [$net getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] port_buffer_[$gate getName]]
    set inner [odb::dbNet_create $block [$net getName]_gated]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    keep_wire_loads [$net getName] $loads
    puts "eco: port [$bterm getName] gets a buffer after [$gate getName]"
}

# OVERLOADED DRIVERS
# A driver over its capacitance limit, or one whose load sees too slow a slew, takes the next larger
# drive of its own function, or a buffer where its function has none. Sign-off's extraction puts the long port nets about 18% over the
# estimate that repair worked on.
proc next_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> function drive]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive
                && ($best eq "" || $size < [lindex $best 1])} {
                set best [list [$candidate getName] $size]
            }
        }
    }
    return [lindex $best 0]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# The slice's drivers within 3% of their capacitance limit are mended too. Sign-off's extraction
# read the port buffer input12512 (a buf_1 on the station bus) at 300.9 fF against 300 in run
# release-5, where the second round's own extraction had it under the limit.
if {$level eq "ecn_slice"} {
    repair_design -cap_margin 3 -slew_margin 0
}
tee -quiet -variable overloads {report_check_types -max_capacitance -max_slew -violators}
set upsized [dict create]
foreach line [split $overloads \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        continue
    }
    # A load pin's driver is the cell to mend, an SRAM's or a slice's input pin too (run top-6 left
    # an SRAM data pin at 0.617 ns against 0.595 when block pins were passed over).
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $upsized [$inst getName]]} {
        continue
    }
    set larger [next_drive [[$inst getMaster] getName]]
    if {$larger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set upsized [$inst getName] $larger
        continue
    }

    # A gate with no larger drive gets a buffer beside it, which takes over its net.
    set output [$inst getFirstOutput]
    set net [$output getNet]
    set loads [extracted_wire_loads [$net getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] ${round_name}_drive_[dict size $upsized]]
    set inner [odb::dbNet_create $block ${round_name}_drive_[dict size $upsized]_in]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    keep_wire_loads [$net getName] $loads
    dict set upsized [$inst getName] buffered
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: [dict size $upsized] overloaded drivers upsized or buffered"

# REPAIR
# Setup is repaired by sizing alone. New buffers on a routed slice land wherever a row has room,
# which around the SRAM channels is far from their nets, and made the first trial worse (-0.59 to
# -1.05 ns). Hold buffers go in beside their loads.

# CLOCK TRIM
# A level with its own clock step (the top's taps against extraction) runs it here, ahead of the
# repairs, which then see the new arrivals.
set clock_step flow/[dict get {ecn_slice slice ecn_switch top} $level]/eco_clock.tcl
if {[file exists $clock_step]} {
    source $clock_step
}

source flow/common/surplus_hold.tcl
unset_case_analysis [get_ports scan_en]
set surplus [remove_surplus_hold_buffers $eco_surplus_hold_margin_ns]
set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength $surplus] surplus hold buffers removed"
set eco_repair_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
if {$eco_rewired_loads} {
    lappend eco_repair_moves -skip_pin_swap
}
repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 {*}$eco_repair_moves
if {$eco_path_sizing} {
    source flow/common/path_sizing.tcl
    set sized [upsize_weak_paths $eco_setup_margin_ns $eco_path_hold_floor_ns]
    puts "eco: [llength $sized] cells on paths under the setup margin take the next drive"
}

# WEAK GATES ON FAILING PATHS
# Setup repair here sizes only, so a gate with no larger drive that drives a long wire stays slow:
# run release-3's slice kept a sg13g2_nand4_1 at 110 fF and 2.0 ns of slew (1.67 ns of delay) on its
# worst path through both rounds. Every such gate on the paths still under the margin, whose output
# slew exceeds the bound, gets a buffer beside it that takes over its net. Every pin of the path ends
# is read out before the first query of a pin, which can free them (as in path sizing).
set eco_weak_slew_ns 1.0
set weak_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin_ns] {
    foreach point [get_property $path_end points] {
        lappend weak_pins [get_property $point pin]
    }
}
set weak {}
foreach pin $weak_pins {
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] > 0
        || [get_property $pin slew_max] <= $eco_weak_slew_ns} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $master] || [next_drive $master] ne ""} {
        continue
    }
    if {[lsearch -exact $weak [$inst getName]] < 0} {
        lappend weak [$inst getName]
    }
}
foreach name $weak {
    set inst [$block findInst $name]
    set output [$inst getFirstOutput]
    set net [$output getNet]
    set index [lsearch -exact $weak $name]
    set loads [extracted_wire_loads [$net getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] ${round_name}_weak_$index]
    set inner [odb::dbNet_create $block ${round_name}_weak_${index}_in]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    keep_wire_loads [$net getName] $loads
}
puts "eco: [llength $weak] weak gates on failing paths get a buffer"

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin_ns
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION OF THE CHANGED CELLS
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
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
# The incremental global route has already taken the wires of the nets that the repair changed, so
# the count holds every net whose pins changed, with or without a wire left.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
        || [dict exists $marker_nets $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets are routed again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
file delete -force {*}[glob -nocomplain $build/reports/${target}_drc.rpt*]
detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter $eco_route_iterations \
    -drc_report_iter_step $eco_route_report_step -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
    incr round
}
check_antennas -report_file $build/reports/${target}_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORTS
set markers 0
if {[file exists $build/reports/${target}_drc.rpt]} {
    set drc [open $build/reports/${target}_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
set summary [open $build/reports/${target}_summary.txt w]
puts $summary "nets rerouted $changed"
puts $summary "router markers $markers"
puts $summary "antenna rounds $round"
close $summary

write_db $build/$target.odb
