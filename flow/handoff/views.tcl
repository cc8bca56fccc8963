source flow/settings.tcl
source flow/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
set build build/$level

# LEF
# With its occupied layers bloated, the abstract obstructs each of them over the bounding box, and an
# L-shaped level would lose its notch. Such a level gets its outline on every obstructed layer instead,
# and on the OVERLAP layer, so that the chip can place its neighbor in the notch.
if {$view eq "lef"} {
    read_libraries $level slow
    read_db $build/8_final.odb
    write_abstract_lef -bloat_occupied_layers $output

    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set outline {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
    }
    if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
        set outline [lrange $outline 0 end-2]
    }
    if {[llength $outline] > 8} {
        set handle [open $output]
        set lines [split [read $handle] \n]
        close $handle
        set rewritten {}
        set inside 0
        foreach line $lines {
            if {[string trim $line] eq "OBS"} {
                set inside 1
            } elseif {$inside && [string trim $line] eq "END"} {
                lappend rewritten "    LAYER OVERLAP ;" "     POLYGON $outline ;"
                set inside 0
            } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
                set line "     POLYGON $outline ;"
            }
            lappend rewritten $line
        }
        set handle [open $output w]
        puts -nonewline $handle [join $rewritten \n]
        close $handle
        puts "lef: obstructions follow the outline $outline"
    }
    exit
}

# LIBERTY FOR ONE CORNER
# One corner a session, so that the view's clock to output is this corner's own. A hardened block
# inside the level is read through its own view of the same corner.
read_libraries $level $view
read_db $build/8_final.odb

# write_timing_model adds the delay of a clock port's driving cell to every arc, and the top's SDC
# drives every input, its clocks too. While the SDC is read, driving cells go to the other inputs only.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lmap port [get_ports [lindex $args end]] {
        expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
    }]
    if {[llength $ports]} {
        set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
    }
}
set abstract_views 1
read_sdc flow/sdc/${level}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell

# The view is written with test_mode free, as the slice's own, so that it carries the arcs of the
# scan outputs and the case analysis of the user decides which arcs count in each mode.
unset_case_analysis [get_ports test_mode]

# PARASITICS
# The final database is extracted in this session, with the kit's rules and cut resistances and the
# capacitance scaled to this corner, as the slice's own views are.
source flow/common/layers.tcl
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $corner_capacitance($view) -gndc_factor $corner_capacitance($view)
write_spef $::env(HANDOFF_PARASITICS)
read_spef $::env(HANDOFF_PARASITICS)

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $output

# CLOCK INSERTION
# write_timing_model gives a clock pin's maximum clock tree path for a falling clock, and at the slow
# corner for a rising one too, as the arrival at a hardened block's clock pin, below its minimum
# (run release-2: clk_core from 2.962 to 1.521 ns rising at slow). Each clock pin's range is written
# again from the timer's clock latency report, which counts the hardened blocks' insertion from their
# own views; a clock that the report does not give stops the view.
tee -quiet -variable latency {report_clock_latency -include_internal_latency -digits 5}
set ranges [dict create]
set clock ""
set edge ""
foreach line [split $latency \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edge $from
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency\s*$} $line -> low high] && $clock ne "" && $edge ne ""} {
        dict set ranges $clock $edge [list $low $high]
    }
}
set handle [open $output]
set text [read $handle]
close $handle
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    foreach edge {rise fall} {
        if {![dict exists $ranges $clock $edge]} {
            error "views: the clock latency report gives no $edge range for $clock"
        }
    }
    foreach source [get_property $clock_object sources] {
        set pin [get_full_name $source]
        set start [string first "pin(\"$pin\")" $text]
        if {$start < 0} {
            error "views: $output has no clock pin $pin"
        }
        set end [string first "pin(" $text [expr {$start + 1}]]
        set end [expr {$end < 0 ? [string length $text] : $end}]
        set body [string range $text $start [expr {$end - 1}]]
        foreach type {min max} index {0 1} {
            foreach edge {rise fall} {
                set value [format %.5f [lindex [dict get $ranges $clock $edge] $index]]
                set pattern [format {(timing_type : %s_clock_tree_path;.*?cell_%s\(scalar\) \{\s*values\(")[0-9.]+("\))} $type $edge]
                if {![regsub $pattern $body "\\1$value\\2" body]} {
                    error "views: $output states no ${type}_clock_tree_path for a $edge of $pin"
                }
            }
        }
        set text "[string range $text 0 [expr {$start - 1}]]$body[string range $text $end end]"
        puts "views: $pin clock tree path rise [dict get $ranges $clock rise] fall [dict get $ranges $clock fall] ns"
    }
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
