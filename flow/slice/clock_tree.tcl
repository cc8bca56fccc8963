# CLOCK TREE SETTINGS
set clock_trunk_buffer sg13g2_buf_8
set clock_trunk_step_um 200
set clock_tap_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4
set clock_delay_limit 40
set clock_branch_distance_um 200
set clock_balance_rounds 2
set clock_macro_lead_ns 0.1

# GEOMETRY
proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
    return [box_center [$inst getBBox]]
}

proc iterm_center {iterm} {
    return [box_center [$iterm getBBox]]
}

# Middle of the bounding box of the pins given.
proc sinks_center {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc clock_driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [inst_center [$driver getInst]]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# TRUNK AND TAPS
# A clock buffer centred on the location given and driven by the net given. Returns its output net.
proc clock_buffer {name cell net location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set master [$buffer getMaster]
    lassign $location x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Trunk buffers along the corners given, one at each corner and enough between them that no stretch
# is longer than the trunk step. The last one becomes a tap buffer if it is named. Returns the net of
# the last one.
proc clock_path {name net corners {last ""}} {
    set step [microns_to_dbu $::clock_trunk_step_um]
    lassign [clock_driver_point $net] x y
    set index 0
    foreach corner $corners {
        lassign $corner to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        set pieces [expr {max(1, int(ceil(double($length) / $step)))}]
        for {set piece 1} {$piece <= $pieces} {incr piece} {
            set along [expr {double($piece) / $pieces}]
            set location [list [expr {round($x + ($to_x - $x) * $along)}] [expr {round($y + ($to_y - $y) * $along)}]]
            if {$last ne "" && $piece == $pieces && $corner eq [lindex $corners end]} {
                set net [clock_buffer $last $::clock_tap_buffer $net $location]
            } else {
                set net [clock_buffer ${name}_$index $::clock_trunk_buffer $net $location]
            }
            incr index
        }
        lassign $corner x y
    }
    return $net
}

# Output net of the trunk buffer, by name prefix, nearest the point given.
proc nearest_trunk_net {prefix point} {
    lassign $point x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        lassign [inst_center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm X] getNet]
}

# A tap buffer for one region at the end of a trunk branch, with the region's sinks moved onto it.
proc clock_tap {name net corners sinks} {
    set output [clock_path clock_trunk_$name $net $corners clock_tap_$name]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    return [[ord::get_db_block] findInst clock_tap_$name]
}

# A tap of its own in front of each SRAM's clock pin, so that the pin can be delayed to the
# registers.
proc macro_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set name clock_tap_[lindex [split [$inst getName] .] end-1]
            lassign [iterm_center $iterm] x y
            $iterm disconnect
            $iterm connect [clock_buffer $name $::clock_tap_buffer $net [list $x [expr {$y + [microns_to_dbu 6]}]]]
            lappend taps [$block findInst $name]
        }
    }
    return $taps
}

# ARRIVALS
# Register and SRAM clock pins below a clock net, through buffers, inverters and clock gates, by
# name without escapes.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [[[$iterm getInst] getMaster] getName]
        set output "NULL"
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell] || [string match *lgcp* $cell]} {
            set output [[[$iterm getInst] getFirstOutput] getNet]
        }
        if {$output ne "NULL"} {
            lappend found {*}[clock_sinks $output]
        } else {
            lappend found [string map {\\ ""} [$iterm getName /]]
        }
    }
    return $found
}

# Mean clock arrival of each tap's registers at each corner, in ns, as {tap {corner mean}}, midway
# between early and late as the port budgets take it. A tap that drives no register is timed at its
# SRAM's clock pin.
proc tap_arrivals {taps} {
    set byname [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        dict set byname [string map {\\ ""} [sta::get_full_name $pin]] $corners
    }
    set means [dict create]
    foreach tap $taps {
        set times [dict create]
        set sinks [clock_sinks [[$tap findITerm X] getNet]]
        foreach pin $sinks {
            if {[dict exists $byname $pin]} {
                dict for {corner time} [dict get $byname $pin] {
                    dict lappend times $corner [expr {$time * 1e9}]
                }
            }
        }
        if {![dict size $times]} {
            set vertex [lindex [[get_pins [lindex $sinks 0]] vertices] 0]
            dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk_core] {
                dict lappend times $corner [expr {$time * 1e9}]
            }
        }
        dict for {corner values} $times {
            dict set means [$tap getName] $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

proc arrival_text {corners} {
    return [join [lmap corner [dict keys $corners] {format "%s %.3f ns" $corner [dict get $corners $corner]}] ", "]
}

# DELAY CHAINS
# Delay buffers in front of a tap, the one nearest the tap last.
proc tap_delays {tap} {
    set chain {}
    set inst $tap
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match [$tap getName]_delay* [[$driver getInst] getName]]} {
            return $chain
        }
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
    }
}

# Grows or shortens the chain of delay buffers in front of a tap to the count given. New buffers
# stand in a small block beside the tap.
proc set_tap_delay {tap count} {
    set block [ord::get_db_block]
    set chain [tap_delays $tap]
    while {[llength $chain] > $count} {
        set last [lindex $chain end]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm X] getNet]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $input
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
    }
    lassign [inst_center $tap] x y
    set pitch [microns_to_dbu 4]
    for {set index [llength $chain]} {$index < $count} {incr index} {
        set number 0
        while {[$block findInst [$tap getName]_delay$number] ne "NULL"} {
            incr number
        }
        set input [[$tap findITerm A] getNet]
        [$tap findITerm A] disconnect
        set location [list [expr {$x - $pitch * (1 + $index % 4)}] [expr {$y + $pitch * ($index / 4 % 3 - 1)}]]
        [$tap findITerm A] connect [clock_buffer [$tap getName]_delay$number $::clock_delay_buffer $input $location]
    }
}

# BALANCE
# Each tap's registers are brought to the mean arrival of the latest tap at every corner by delay
# buffers in front of the tap, and each SRAM of the list given to the lead ahead of that. The
# latest tap is judged without its delay buffers, so that an overshoot does not raise the target.
# The first guess of a buffer's delay is a buf_4 into a buf_4 at the slow and fast corners. Each
# later round measures it on the chains that the round before changed, and the rounds stop when
# nothing changes.
proc balance_taps {taps macros rounds} {
    set all [concat $taps $macros]
    set stage [dict create slow 0.125 fast 0.055]
    set before ""
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [tap_arrivals $all]
        set chains [dict create]
        foreach tap $all {
            dict set chains [$tap getName] [llength [tap_delays $tap]]
        }

        # delay of a buffer
        if {$before ne ""} {
            set added 0
            set gained [dict map {corner delay} $stage {expr 0.0}]
            dict for {name count} $chains {
                set change [expr {$count - [dict get $before $name count]}]
                if {$change != 0} {
                    incr added $change
                    dict for {corner mean} [dict get $means $name] {
                        dict set gained $corner [expr {[dict get $gained $corner] + $mean - [dict get $before $name $corner]}]
                    }
                }
            }
            if {$added == 0} {
                break
            }
            set stage [dict map {corner sum} $gained {expr {$sum / $added}}]
        }

        # target without the delay buffers
        set target [dict create]
        foreach tap $taps {
            set name [$tap getName]
            dict for {corner mean} [dict get $means $name] {
                set bare [expr {$mean - [dict get $chains $name] * [dict get $stage $corner]}]
                if {![dict exists $target $corner] || $bare > [dict get $target $corner]} {
                    dict set target $corner $bare
                }
            }
        }
        puts "clock balance round $round: target [arrival_text $target], delay buffer [arrival_text $stage]"

        # chain lengths
        set before [dict create]
        foreach tap $all {
            set name [$tap getName]
            set chain [dict get $chains $name]
            set lead [expr {$tap in $macros ? $::clock_macro_lead_ns : 0.0}]
            dict set before $name [dict merge [dict create count $chain] [dict get $means $name]]
            set best 0
            set best_error ""
            for {set count 0} {$count <= $::clock_delay_limit} {incr count} {
                set error 0.0
                dict for {corner mean} [dict get $means $name] {
                    set shift [expr {($count - $chain) * [dict get $stage $corner]}]
                    set error [expr {max($error, abs([dict get $target $corner] - $lead - $mean - $shift))}]
                }
                if {$best_error eq "" || $error < $best_error} {
                    set best $count
                    set best_error $error
                }
            }
            puts [format "clock tap %-24s %s, %d delay buffers, %d wanted" $name [arrival_text [dict get $means $name]] $chain $best]
            if {$round < $rounds} {
                set_tap_delay $tap $best
            }
        }
        detailed_placement
    }
}
