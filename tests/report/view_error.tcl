source flow/settings.tcl
set level $::env(LEVEL)
set model $::env(VIEW_ERROR_MODEL)
set corner $::env(VIEW_ERROR_CORNER)
set out $::env(VIEW_ERROR_OUT)
set source [expr {[info exists ::env(VIEW_ERROR_SOURCE)] ? $::env(VIEW_ERROR_SOURCE) : "build"}]
if {$level ni {ecn_slice ecn_switch} || $model ni {view flat} || $corner ni {slow fast}} {
    error "view error: LEVEL is ecn_slice or ecn_switch, VIEW_ERROR_MODEL view or flat, VIEW_ERROR_CORNER slow or fast"
}

# Setup is read at the slow corner and hold at the fast one.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
file mkdir $out
set report $out/${model}_$corner.txt
set facts_file $out/${model}_$corner.facts

# INPUTS
set slice_netlist $source/ecn_slice/8_final.v
set slice_spef $source/ecn_slice/8_final_$corner.spef
set slice_view $source/ecn_slice/ecn_slice_$corner.lib
set top_netlist $source/ecn_switch/8_final.v
set top_spef $source/ecn_switch/8_final_$corner.spef
set needed [list $slice_netlist]
if {$model eq "view"} {
    lappend needed $slice_view
} else {
    lappend needed $slice_spef
}
if {$level eq "ecn_switch"} {
    lappend needed $top_netlist $top_spef
}
if {$model eq "flat"} {
    lappend needed $out/view_$corner.facts
}
foreach file $needed {
    if {![file exists $file]} {
        error "view error: missing $file"
    }
}

# LIBRARIES
# The flat model must not see the slice's Liberty view, or the slice would be linked as a cell.
read_liberty $cell_lib($corner)
foreach macro [concat $macros(ecn_slice) $macros(ecn_switch)] {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
if {$model eq "view"} {
    read_liberty $slice_view
}

# NETLISTS
# The slice alone is timed inside a wrapper whose ports meet the slice pins of the same names, so
# that its own SDC applies to the wrapper unchanged.
if {$level eq "ecn_slice"} {
    set handle [open $slice_netlist]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        }
    }
    close $handle
    if {![llength $ports]} {
        error "view error: no port read from $slice_netlist"
    }
    set top view_error_wrapper
    set wrapper $out/wrapper.v
    set handle [open $wrapper w]
    puts $handle "module $top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  ecn_slice u_slice0 ([join [lmap port $ports {string cat ".[lindex $port 2]([lindex $port 2])"}] {, }]);"
    puts $handle "endmodule"
    close $handle
    if {$model eq "flat"} {
        read_verilog $slice_netlist
    }
    read_verilog $wrapper
} else {
    set top ecn_switch
    if {$model eq "flat"} {
        read_verilog $slice_netlist
    }
    read_verilog $top_netlist
}
link_design $top
set slices [get_cells -filter "ref_name == ecn_slice" *]
if {![llength $slices]} {
    error "view error: $top holds no ecn_slice"
}
if {$model eq "flat" && [llength [get_lib_cells -quiet */ecn_slice]]} {
    error "view error: a Liberty view of ecn_slice was read in the flat model"
}

# PARASITICS
# The top's file comes first, because a slice file read with -path joins the slice's port nets to
# the top nets outside its pins. The divider is each file's own.
proc read_parasitics {file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

set parasitics {}
if {$level eq "ecn_switch"} {
    read_parasitics $top_spef
    lappend parasitics $top_spef
}
if {$model eq "flat"} {
    foreach slice $slices {
        read_parasitics $slice_spef -path [get_full_name $slice]
    }
    lappend parasitics "$slice_spef for each slice"
}

# CONSTRAINTS
# At the top the port budgets count from the registers' mean clock arrival, as in sign-off. The
# slice alone counts them from the clock edge, because its view holds no register to measure the
# mean arrival at, and both models must see the same budgets.
if {$level eq "ecn_switch"} {
    set ::clock_tree_built 1
}
source flow/sdc/${level}_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# FACTS AND REPORT
# Three decimals, without a sign on a zero.
proc three {value} {
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        return 0.000
    }
    return $text
}

proc ns {seconds} {
    three [sta::time_sta_ui $seconds]
}

proc note {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

set handle [open $report w]
puts $handle "Slice boundary paths of $level, $model model, $check at the $corner corner"
puts $handle "parasitics: [expr {[llength $parasitics] ? [join $parasitics {, }] : {none}}]"
puts $handle "slice: [expr {$model eq "view" ? $slice_view : $slice_netlist}]"
if {$level eq "ecn_slice"} {
    puts $handle "port budgets count from the clock edge, so the slacks are not sign-off's and only the models' difference counts"
}
close $handle

# A pin of the path by its full name, or a port.
proc find_object {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin ne "NULL"} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    error "view error: no pin or port $name"
}

# Worst slack of the paths that the options select, or an empty string where none is constrained.
proc retime {options} {
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay $::side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    return $worst
}

proc slice_pin {name} {
    return [regexp {^u_slice[0-9]+/[^/]+$} $name]
}

# ANNOTATION
# A driver without parasitics times as an ideal wire, so the counts go into the report. The tree
# builder's load cells drive nothing, and with the slice alone the wrapper's side of each port net
# has no parasitics.
if {[llength $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation
    note "\n[string trim [sta::redirect_string_end]]"
}

# WORST BOUNDARY PATHS
# The scan pins and test controls are left out, because in the functional mode the scan ports reach
# the scan pins straight and would hide the crossbar paths, and case analysis holds the controls.
# The clock pin is left out, because a view's clock pin starts its output paths.
set paths {}
foreach slice $slices {
    set name [get_full_name $slice]
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -filter "direction == $direction" $name/*] {
            if {![regexp {/(scan_(in|out)\[.*|scan_en|test_mode|clk_core)$} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set worst ""
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            lappend paths [list $name $direction worst {} {}]
            continue
        }
        set start_pin [get_property $worst startpoint]
        set start [get_full_name $start_pin]
        set finish [get_full_name [get_property $worst endpoint]]
        set through {}
        foreach point [get_property $worst points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {[slice_pin $pin_name] && $pin_name ni [list $start $finish] && $pin_name ni $through} {
                lappend through $pin_name
            }
        }
        set options [list -from [get_property $worst startpoint] -to [get_property $worst endpoint]]
        foreach pin_name $through {
            lappend options -through [find_object $pin_name]
        }
        set capture [$worst target_clk_delay]

        # The launch latency is the clock's arrival at the clock pin of the start's instance (a
        # register, or the slice in its view). An input port has none. A pin's arrival may update the
        # timing, which frees the path ends, so it is read last.
        set launch ""
        if {![$start_pin is_top_level_port]} {
            foreach pin [get_pins -of_objects [$start_pin instance]] {
                if {[get_property $pin is_clock]} {
                    set launch [sta::time_ui_sta [get_property $pin arrival_${side}_rise]]
                }
            }
        }
        lappend paths [list $name $direction worst $options [list $start $finish $through] [list $launch $capture]]

        note "\n$name $direction pins, worst $check path\n"
        sta::redirect_file_append_begin $report
        report_checks {*}$options -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
        sta::redirect_file_end
    }
}

# The view's worst path of each slice and direction, timed here on the same pins. A pin of a slice
# stands in the flat netlist as a hierarchical pin, which a path can go through but not start or
# end at. The view starts a slice's output paths at its output pin.
if {$model eq "flat"} {
    set handle [open $out/view_$corner.facts]
    set view_facts [split [string trim [read $handle]] \n]
    close $handle
    foreach fact $view_facts {
        lassign $fact kind name direction variant start finish through
        if {$kind ne "path" || $variant ne "worst" || $start eq ""} {
            continue
        }
        set options {}
        foreach pin_name [list $start {*}$through $finish] {
            if {[slice_pin $pin_name]} {
                lappend options -through [find_object $pin_name]
            } elseif {$pin_name eq $start} {
                lappend options -from [find_object $pin_name]
            } else {
                lappend options -to [find_object $pin_name]
            }
        }
        lappend paths [list $name $direction matched $options [list $start $finish $through] {}]
    }
}

# SLACK SHARES
# Each path is timed again with the pessimism removal off, then with the clock paths' derate at 1,
# then with the data paths' derate at 1. The differences are the share of each, and what is left is
# the delay model itself, the view's tables or the flat netlist's wires.
set slack [dict create]
for {set index 0} {$index < [llength $paths]} {incr index} {
    if {[llength [lindex $paths $index 3]]} {
        dict set slack $index full [retime [lindex $paths $index 3]]
    }
}
sta::set_crpr_enabled 0
foreach index [dict keys $slack] {
    dict set slack $index crpr_off [retime [lindex $paths $index 3]]
}
foreach early_late {-early -late} {
    set_timing_derate $early_late -clock 1.0
}
foreach index [dict keys $slack] {
    dict set slack $index clock_off [retime [lindex $paths $index 3]]
}
foreach early_late {-early -late} {
    set_timing_derate $early_late -data 1.0
}
foreach index [dict keys $slack] {
    dict set slack $index data_off [retime [lindex $paths $index 3]]
}

# A share is given in ns; a dash stands where a step found no path.
proc share {index from to} {
    set first [dict get $::slack $index $from]
    set second [dict get $::slack $index $to]
    if {$first eq "" || $second eq ""} {
        return -
    }
    return [ns [expr {$first - $second}]]
}

set facts [open $facts_file w]
set table [format "%-9s %-7s %-8s %8s %8s %8s %8s %8s %8s %8s" slice pins path slack launch capture crpr "clk der" "data der" base]
for {set index 0} {$index < [llength $paths]} {incr index} {
    lassign [lindex $paths $index] name direction variant options ends latencies
    lassign $ends start finish through
    if {![dict exists $slack $index] || [dict get $slack $index full] eq ""} {
        puts $facts [list path $name $direction $variant $start $finish $through - - - - - - -]
        append table \n[format "%-9s %-7s %-8s %8s" $name $direction $variant "no path"]
        continue
    }
    set launch -
    set capture -
    if {[llength $latencies] && [lindex $latencies 0] ne ""} {
        set launch [ns [lindex $latencies 0]]
    }
    if {[llength $latencies]} {
        set capture [ns [lindex $latencies 1]]
    }
    set base -
    if {[dict get $slack $index data_off] ne ""} {
        set base [ns [dict get $slack $index data_off]]
    }
    set row [list [ns [dict get $slack $index full]] $launch $capture [share $index full crpr_off] \
        [share $index crpr_off clock_off] [share $index clock_off data_off] $base]
    puts $facts [list path $name $direction $variant $start $finish $through {*}$row]
    append table \n[format "%-9s %-7s %-8s %8s %8s %8s %8s %8s %8s %8s" $name $direction $variant {*}$row]
    append table \n "          $start -> $finish"
}
close $facts
note "\nSlack and its shares in ns (launch and capture are the clock latencies at the path's ends)\n"
note $table

# VIEW AGAINST FLAT
# The same path in both models, the view's figures less the flat ones. Each share's difference goes
# to its cause, and the base's difference to the load and delay model of the view.
if {$model eq "flat"} {
    set flat [dict create]
    set handle [open $facts_file]
    foreach fact [split [string trim [read $handle]] \n] {
        dict set flat [lrange $fact 1 3] [lrange $fact 7 end]
    }
    close $handle
    set comparison [format "%-9s %-7s %8s %8s %8s %8s %8s %8s %8s" slice pins view flat difference crpr "clk der" "data der" base]
    foreach fact $view_facts {
        if {[lindex $fact 0] ne "path"} {
            continue
        }
        lassign $fact kind name direction
        set view_row [lrange $fact 7 end]
        set key [list $name $direction matched]
        if {![dict exists $flat $key] || [lindex $view_row 0] eq "-" || [lindex [dict get $flat $key] 0] eq "-"} {
            append comparison \n[format "%-9s %-7s %8s" $name $direction "no pair"]
            continue
        }
        set flat_row [dict get $flat $key]
        set differences {}
        foreach position {0 3 4 5 6} {
            set a [lindex $view_row $position]
            set b [lindex $flat_row $position]
            if {$a eq "-" || $b eq "-"} {
                lappend differences -
            } else {
                lappend differences [three [expr {$a - $b}]]
            }
        }
        append comparison \n[format "%-9s %-7s %8s %8s %8s %8s %8s %8s %8s" $name $direction \
            [lindex $view_row 0] [lindex $flat_row 0] {*}$differences]
    }
    set heading "View against flat, $check at the $corner corner, on the view's worst path of each slice and direction, in ns"
    note "\n$heading\n"
    puts $heading
    note $comparison
    puts $comparison
}
puts "view error: $model $corner done, report $report"
