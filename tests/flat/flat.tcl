set root $env(FLAT_ROOT)
set work $env(FLAT_WORK)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set parasitics $env(FLAT_PARASITICS)
set tree $env(FLAT_TREE)
set report $env(FLAT_REPORT)
set facts [open $env(FLAT_FACTS) w]
set started [clock seconds]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fact {args} {
    puts $::facts [join $args " "]
    flush $::facts
}

proc section {title} {
    set handle [open $::report a]
    puts $handle "\n$title\n[string repeat - [string length $title]]\n"
    puts $handle "([expr {[clock seconds] - $::started}] s into the session)\n"
    close $handle
}

proc note {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

proc relative {path} {
    string map [list $::root/ {}] $path
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner"
close $handle

# LIBRARIES
# The slice is timed from its netlist, so its abstract view must not be read.
foreach library [split $env(FLAT_LIBERTY) :] {
    read_liberty $library
}
if {[llength [get_lib_cells -quiet */ecn_slice]]} {
    error "a Liberty view of ecn_slice was read; the slice must be timed from its netlist"
}

# NETLISTS
read_verilog $work/ecn_slice.v
read_verilog $work/ecn_switch.v
link_design ecn_switch

foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell]} {
        error "the top holds no instance $slice"
    }
    if {[get_property $cell ref_name] ne "ecn_slice"} {
        error "$slice is a [get_property $cell ref_name], not an ecn_slice"
    }
}
fact cells [llength [get_cells -hierarchical *]]

# PARASITICS
# The top's file comes first. A slice file read with -path joins each of the slice's port nets to
# the top net outside the pin, and a top file read after it would replace those joined networks.
proc read_parasitics {file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# The wires that leave a pin in the timing graph. A driver without any counts as annotated.
proc wires {pin} {
    set count 0
    if {![llength [$pin vertices]]} {
        error "[get_full_name $pin] has no vertex in the timing graph"
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

section "parasitics"
set scopes {}
if {"ecn_switch" in $parasitics} {
    read_parasitics $work/spef/$corner/ecn_switch.spef
    note "top: [relative $work/spef/$corner/ecn_switch.spef]"
    lappend scopes top
}
if {"ecn_slice" in $parasitics} {
    foreach slice $slices {
        read_parasitics $work/spef/$corner/$slice.spef -path $slice
        note "$slice: [relative $work/spef/$corner/$slice.spef]"
        lappend scopes $slice
    }
}
if {![llength $scopes]} {
    note "No parasitics read. This is not a sign-off result."
    fact annotation none 0
}

# Every driver of a level that has parasitics must be annotated, and so must all its loads. Without
# the top's file, a net that crosses a slice pin is annotated on the slice side only, so partly
# annotated drivers are then not counted.
if {[llength $scopes]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $text] != 2} {
        error "cannot read report_parasitic_annotation"
    }
    set missing [dict create]
    foreach scope $scopes {
        dict set missing $scope 0
    }
    set kind ""
    set idle {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
            note $line
            continue
        }
        if {$kind eq ""} {
            error "unparsed line in report_parasitic_annotation: $line"
        }
        set scope top
        regexp {^(u_slice\d)/} $line -> scope
        if {$scope ni $scopes || ($kind ne "unannotated" && "top" ni $scopes)} {
            continue
        }
        set pin [sta::find_pin $line]
        if {$pin eq "NULL"} {
            set pin [sta::find_pin [string map {\\ {}} $line]]
        }
        if {$pin ne "NULL" && ![wires $pin]} {
            lappend idle $line
            continue
        }
        note "$kind: $line"
        dict incr missing $scope
        fact unannotated $scope [string map {" " _} $kind] $line
    }
    if {[llength $idle]} {
        note "[llength $idle] of the drivers listed drive nothing and need no parasitics, such as [join [lrange $idle 0 9] {, }]"
    }
    dict for {scope count} $missing {
        fact annotation $scope $count
    }
}

# CONSTRAINTS
# The SDC expects the tree to be built before it asks for the mean clock arrival. Without a tree
# the clocks stay ideal.
section "constraints"
note "[relative $work/sdc/ecn_switch_$mode.sdc], clocks [expr {$tree ? "propagated" : "ideal"}]"
set ::clock_tree_built $tree
cd $root
source $work/sdc/ecn_switch_$mode.sdc
cd $work
if {$tree} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CONSTRAINED ENDPOINTS
# A port held by case analysis needs no delay, and an asynchronous input may be bounded by
# set_max_delay alone. The run script compares the endpoints across modes.
section "unconstrained"
set loose 0
foreach {kind flags} {
    input_delay {1 0 0 0 0 0 0}
    output_delay {0 1 0 0 0 0 0}
    clock {0 0 0 1 0 0 0}
    endpoints {0 0 0 0 1 0 0}
    loops {0 0 0 0 0 1 0}
    generated_clocks {0 0 0 0 0 0 1}
} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$kind in {input_delay output_delay}} {
                set port [get_ports $name]
                if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                    continue
                }
                set option [expr {$kind eq "input_delay" ? "-from" : "-to"}]
                set bounded 0
                foreach end [find_timing_paths $option $port -path_delay max -group_path_count 100] {
                    if {[$end is_path_delay]} {
                        set bounded 1
                    }
                }
                if {$bounded} {
                    note "$kind $name: bounded by set_max_delay"
                    continue
                }
            }
            note "$kind $name"
            fact unconstrained $kind $name
            incr loose
        }
    }
}
note "$loose findings"

# SLACK
# Setup is judged at slow and typical, hold at fast and typical.
set judged [dict get {slow {max} typical {max min} fast {min}} $corner]
foreach side {max min} {
    set word [dict get {max setup min hold} $side]
    if {$side ni $judged} {
        fact check $word - - -
        continue
    }
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    fact check $word [ns $worst] [ns $total] $count
    section "$word, worst paths of each group"
    note "WNS [ns $worst] ns, TNS [ns $total] ns, $count violating endpoints"
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}

# SLICE BOUNDARIES
# The worst path through the input pins and through the output pins of each slice position, with
# the wires of both levels on it. In functional mode the scan pins are left out, because the scan
# ports reach them straight and would hide the crossbar paths. Their paths still count above.
# Setup and hold come from one search, because a search through hierarchical pins is slow.
proc report_ends {ends} {
    set options {-format full_clock_expanded -fields {slew cap fanout hierarchical_pins} -digits 3}
    sta::parse_report_path_options report_checks options full 0
    sta::redirect_file_append_begin $::report
    sta::report_path_ends $ends
    sta::redirect_file_end
}

set search [expr {[llength $judged] == 2 ? "min_max" : $judged}]
foreach slice $slices {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -filter "direction == $direction" $slice/*] {
            if {$mode eq "func" && [regexp {/scan_(in|out)\[} [get_full_name $pin]]} {
                continue
            }
            lappend pins $pin
        }
        set ends [find_timing_paths -through $pins -path_delay $search -group_path_count 1]
        foreach side $judged {
            set word [dict get {max setup min hold} $side]
            section "$slice $direction pins, $word"
            set worst ""
            foreach end $ends {
                if {[$end min_max] eq $side && ($worst eq "" || [$end slack] < [$worst slack])} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                note "no path"
                fact boundary $slice $direction $word - - -
                continue
            }
            set start [get_full_name [get_property $worst startpoint]]
            set finish [get_full_name [get_property $worst endpoint]]
            fact boundary $slice $direction $word [ns [$worst slack]] $start $finish
            report_ends [list $worst]
        }
    }
}

# RUN TIME AND MEMORY
set handle [open /proc/self/status]
set peak 0
foreach line [split [read $handle] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
}
close $handle
fact resources [expr {[clock seconds] - $started}] [expr {$peak / 1024}]
fact done
close $facts
