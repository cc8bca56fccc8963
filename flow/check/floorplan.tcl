source flow/settings.tcl
source flow/top/settings.tcl
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)

# TOLERANCES
set edge_um 1.0                  ;# a pin within this distance of an edge lies on it
set sram_gap_range {40.0 60.0}   ;# space between stacked slice SRAMs
set band_cells 100               ;# placed cells that make a gap between slices a logic band

# DESIGN
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro [concat $macros(ecn_slice) $macros(ecn_switch)] {
        read_lef $sram_dir/lef/$macro.lef
    }
    if {[info exists ::env(CHECK_LEF)]} {
        foreach lef $::env(CHECK_LEF) {
            read_lef $lef
        }
    }
    read_def $design
} else {
    read_db $design
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

set handle [open signoff/$level.limits.toml]
set limits_text [read $handle]
close $handle
if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits_text -> signal_top] ||
    ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits_text -> supply_top]} {
    error "signoff/$level.limits.toml names no top_layer or top_supply_layer"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc level_of {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

# RESULTS
set failures {}
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        lappend failures $item
    }
}

# EDGES
set die [$block getDieArea]
set side_x [um [$die xMax]]
set side_y [um [$die yMax]]
set half_x [expr {$side_x / 2.0}]
set half_y [expr {$side_y / 2.0}]

# edge of the die that a pin lies on; the top's notch has two edges of its own
proc pin_edge {bterm} {
    global level edge_um side_x side_y half_x half_y
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            if {$y0 <= $edge_um} {
                lappend edges south
            } elseif {$x0 <= $edge_um} {
                lappend edges west
            } elseif {$level eq "ecn_switch" && abs($x1 - $half_x) <= $edge_um && $y0 >= $half_y - $edge_um} {
                lappend edges notch_west
            } elseif {$level eq "ecn_switch" && abs($y1 - $half_y) <= $edge_um && $x0 >= $half_x - $edge_um} {
                lappend edges notch_south
            } elseif {$y1 >= $side_y - $edge_um} {
                lappend edges north
            } elseif {$x1 >= $side_x - $edge_um} {
                lappend edges east
            } else {
                lappend edges inside
            }
        }
    }
    set edges [lsort -unique $edges]
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : ($edges eq "" ? "unplaced" : "split")}]
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc pin_y {bterm} {
    set box [$bterm getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_pins $bterm
    }
}

set stream_fields {(valid|data|keep|last|user|credit|left|discard|whole)}
proc is_stream {name} {
    global level stream_fields
    if {$level eq "ecn_slice"} {
        return [regexp "^(rx|tx)\[01\]_$stream_fields" $name]
    }
    return [regexp {^(rx|tx)\d_} $name]
}

# MACROS
set slices {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "ecn_slice"} {
        lappend slices $inst
    } else {
        lappend srams $inst
    }
}

# side of a placed macro that its signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box xMin]) / double([$box getDX])}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box yMin]) / double([$box getDY])}]
    if {abs($y - 0.5) >= abs($x - 0.5)} {
        return [expr {$y > 0.5 ? "north" : "south"}]
    }
    return [expr {$x > 0.5 ? "east" : "west"}]
}

# KEEP-OUTS
set missing {}
set crowded {}
foreach inst [concat $slices $srams] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend missing [$inst getName]
        set grow {0 0 0 0}
    } else {
        set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [lindex $grow 0]}]
    set y0 [expr {[$box yMin] - [lindex $grow 1]}]
    set x1 [expr {[$box xMax] + [lindex $grow 2]}]
    set y1 [expr {[$box yMax] + [lindex $grow 3]}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            lappend crowded [$inst getName]
            break
        }
    }
}
result halos [expr {[llength $missing] == 0 && [llength [concat $slices $srams]] > 0}] \
    [expr {[llength $missing] ? "no halo on [join $missing {, }]" :
        ([llength [concat $slices $srams]] ? "every macro has a halo" : "no macros found")}]
result keepouts [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] ? "rows reach into the halo of [join $crowded {, }]" : "no row under a macro or its halo"}]

# SCAN CHAINS
# A chain is followed from its scan input through scan flops (and buffers), and through a slice
# from its scan_in pin to the matching scan_out pin, until it reaches a scan output port.

# A routed clock tree is 20 to 30 cells deep (trunk, tap delays and leaf buffers), so the walk back
# to the clock port is bounded only against a loop.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 256} {incr depth} {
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
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# next scan stage after a net: a scan output port, a scan flop's SCD, or a slice's scan_in pin, found
# directly or behind the buffers, inverters and delay cells that repair and hold fixing put on the net,
# and behind the gate that holds a scan output low in functional mode
proc scan_successor {net} {
    set frontier [list $net]
    set seen [dict create $net 1]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach out [$net getBTerms] {
                if {[string match scan_out* [$out getName]]} {
                    return [list port $out]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    return [list block $inst $bit]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set next NULL
                if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    set next [[$inst findITerm X] getNet]
                } elseif {[$iterm isInputSignal] && ![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
                    set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
                    set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
                    if {[llength $outputs] == 1 && [llength $inputs] == 1} {
                        set next [[lindex $outputs 0] getNet]
                    }
                }
                if {$next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend further $next
                }
            }
        }
        set frontier $further
    }
    return {}
}

# A flop whose D input comes straight from a flop of another clock is a synchronizer's first stage.
proc first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set clock [clock_port [$inst findITerm CLK]]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [$driver findITerm CLK] ne "NULL" && [[$driver getMaster] isBlock] == 0} {
            return [expr {[clock_port [$driver findITerm CLK]] ne $clock}]
        }
    }
    return 0
}

proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops 0
    set clocks {}
    set through {}
    set last ""
    for {set step 0} {$step < 200000} {incr step} {
        if {$net eq "NULL"} {
            return [list open $flops $clocks $through]
        }
        set next [scan_successor $net]
        switch -- [lindex $next 0] {
            port {
                return [list [[lindex $next 1] getName] $flops $clocks $through $last]
            }
            flop {
                set inst [lindex $next 1]
                set last $inst
                incr flops
                lappend clocks [clock_port [$inst findITerm CLK]]
                set net [[$inst findITerm Q] getNet]
            }
            block {
                lassign $next kind inst bit
                lappend through "[$inst getName]/scan_in\[$bit\]"
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
            default {
                return [list open $flops $clocks $through]
            }
        }
    }
    return [list loop $flops $clocks $through]
}

proc check_chains {expected} {
    global block
    set stitched 0
    set problems {}
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    foreach name $inputs {
        lassign [trace_chain [$block findBTerm $name]] end flops clocks through last
        set clocks [lsort -unique $clocks]
        if {$end in {open loop}} {
            lappend problems "$name is not stitched ($end after $flops flops)"
        } elseif {"" in $clocks} {
            lappend problems "$name has flops whose clock reaches no port"
        } elseif {[llength $through] == 0 && [llength $clocks] != 1} {
            lappend problems "$name to $end has [llength $clocks] clocks ($clocks)"
        } elseif {$last ne "" && [first_sync_stage $last]} {
            lappend problems "$name ends on [$last getName], a synchronizer's first stage"
        } else {
            incr stitched
        }
    }
    set ok [expr {$stitched == $expected && [llength $inputs] == $expected && [llength $problems] == 0}]
    set detail "$stitched of $expected chains stitched, each with one clock and not ending on a synchronizer"
    if {[llength $problems]} {
        set detail "$detail; [join [lrange $problems 0 4] {; }]"
    }
    result scan_chains $ok $detail
}

# LAYERS
proc check_layers {} {
    global block tech signal_top supply_top
    set signal_limit [level_of $signal_top]
    set supply_limit [level_of $supply_top]
    set high_pins {}
    set supply_pins {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                if {$supply} {
                    lappend supply_pins [$layer getName]
                } elseif {[$layer getRoutingLevel] > $signal_limit} {
                    lappend high_pins [$bterm getName]
                }
            }
        }
    }

    # Supply stripes and rings
    set supply_shapes 0
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                incr supply_shapes
                if {[[$box getTechLayer] getRoutingLevel] > $supply_limit} {
                    incr high_wires
                }
            }
        }
    }

    # A routed signal net is read back with the wire decoder. Each opcode that starts a path or places
    # a via sets the layer that the wire continues on, so those opcodes give every layer the net uses.
    set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    set routed 0
    set high_nets {}
    set highest 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set net_level 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set net_level [expr {max($net_level, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in $layer_opcodes} {
                    set net_level [expr {max($net_level, [[$decoder getLayer] getRoutingLevel])}]
                }
            }
        }
        if {$net_level == 0} {
            continue
        }
        incr routed
        set highest [expr {max($highest, $net_level)}]
        if {$net_level > $signal_limit} {
            lappend high_nets [$net getName]
        }
    }
    odb::delete_dbWireDecoder $decoder

    # A placed database holds the router's layer limit but no wires, and a routed one read back from
    # DEF holds wires but no limit. With neither, the layers are unknown and the item fails.
    set max_layer [$block getMaxRoutingLayer]
    set known [expr {$routed > 0 || $max_layer > 0}]
    set signal_ok [expr {$known && [llength $high_pins] == 0 && [llength $high_nets] == 0 && $max_layer <= $signal_limit}]
    if {$routed} {
        set wires [format "%d of %d routed signal nets above it, highest %s" [llength $high_nets] $routed \
            [[$tech findRoutingLayer $highest] getName]]
        if {[llength $high_nets]} {
            append wires " ([join [lrange $high_nets 0 4] {, }])"
        }
    } else {
        set wires "no signal routing"
    }
    result signal_layers $signal_ok \
        [format "signal pins above %s: %d, %s, routing layer limit %s" $signal_top [llength $high_pins] $wires \
            [expr {$max_layer > 0 ? "level $max_layer" : "not stored"}]]

    set supply_pins [lsort -unique $supply_pins]
    result supply_layers [expr {$supply_pins eq [list $supply_top] && $supply_shapes > 0 && $high_wires == 0}] \
        [format "supply pins on %s (expected %s), %s" \
            [expr {$supply_pins eq "" ? "nothing" : [join $supply_pins {, }]}] $supply_top \
            [expr {$supply_shapes ? "$high_wires of $supply_shapes grid shapes above it" : "no supply grid"}]]
}

# SLICE
if {$level eq "ecn_slice"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / $core_area}]
    result utilization [expr {abs($utilization - $slice_utilization) <= $slice_utilization_tolerance}] \
        [format "%.1f%% of the core, target %.1f%% +- %.1f" [expr {100 * $utilization}] \
            [expr {100 * $slice_utilization}] [expr {100 * $slice_utilization_tolerance}]]

    set width_ok [expr {abs($side_x - $slice_width_um) <= $edge_um}]
    set misplaced {}
    foreach bterm $signal_pins {
        set edge [pin_edge $bterm]
        set wanted [expr {[is_stream [$bterm getName]] ? "south" : "north"}]
        if {$edge ne $wanted} {
            lappend misplaced "[$bterm getName] on $edge, not $wanted"
        }
    }
    result pin_edges [expr {$width_ok && [llength $misplaced] == 0 && [llength $signal_pins] > 0}] \
        [format "%d signal pins, streams on the south %.0f um edge and the rest on the north one%s" \
            [llength $signal_pins] $side_x \
            [expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {; }]" : ""}]]

    set wrong {}
    foreach inst $srams {
        if {[pin_side $inst] ne "north"} {
            lappend wrong "[$inst getName] faces [pin_side $inst]"
        }
    }
    result macro_orientation [expr {[llength $srams] == 3 && [llength $wrong] == 0}] \
        [format "%d SRAMs, pin edges facing the port edge%s" [llength $srams] \
            [expr {[llength $wrong] ? "; [join $wrong {; }]" : ""}]]

    set column [lsort -real -index 1 [lmap inst $srams {
        list $inst [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]] [um [[$inst getBBox] xMin]]
    }]]
    set gaps {}
    set xs [lsort -unique -real [lmap entry $column {lindex $entry 3}]]
    for {set i 1} {$i < [llength $column]} {incr i} {
        lappend gaps [format %.1f [expr {[lindex $column $i 1] - [lindex $column [expr {$i - 1}] 2]}]]
    }
    lassign $sram_gap_range gap_min gap_max
    set gaps_ok [expr {[llength $xs] == 1 && [llength $gaps] == 2}]
    foreach gap $gaps {
        set gaps_ok [expr {$gaps_ok && $gap >= $gap_min && $gap <= $gap_max}]
    }
    result sram_column $gaps_ok [format "one column at x %s, gaps %s um (allowed %.0f to %.0f)" \
        [expr {[llength $xs] ? [join $xs {, }] : "none"}] [expr {[llength $gaps] ? [join $gaps {, }] : "none"}] \
        $gap_min $gap_max]

    check_chains $scan_chains(ecn_slice)
    check_layers
}

# TOP
if {$level eq "ecn_switch"} {
    set points {}
    set polygon [$block getDieAreaPolygon]
    set vertices [$polygon getPoints]
    for {set i 0} {$i < [$vertices size]} {incr i} {
        set point [$vertices get $i]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    set expected [list [list 0.0 0.0] [list $side_x 0.0] [list $side_x $half_y] [list $half_x $half_y] \
        [list $half_x $side_y] [list 0.0 $side_y]]
    set found 0
    foreach corner $expected {
        foreach point $points {
            if {abs([lindex $point 0] - [lindex $corner 0]) < 0.01 && abs([lindex $point 1] - [lindex $corner 1]) < 0.01} {
                incr found
                break
            }
        }
    }
    result outline [expr {$found == 6 && [llength [lsort -unique $points]] == 6 && abs($side_x - $side_y) < 0.01}] \
        [format "L of side %.2f um with the northeast quarter notched (%d of 6 corners)" $side_x $found]

    set notch_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMax]] > $half_x + 0.01 && [um [$box yMax]] > $half_y + 0.01} {
            incr notch_rows
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[um [$box xMin]] <= $half_x + 0.01 && [um [$box yMin]] <= $half_y + 0.01 &&
            [um [$box xMax]] >= $side_x - 0.01 && [um [$box yMax]] >= $side_y - 0.01} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set unblocked {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            lappend unblocked [$layer getName]
        }
    }
    result notch [expr {$notch_rows == 0 && [llength $unblocked] == 0}] \
        [format "%d rows in the notch, layers not blocked there: %s" $notch_rows \
            [expr {[llength $unblocked] ? [join $unblocked {, }] : "none"}]]

    # Slice places and orientations
    set placed {}
    foreach inst $slices {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
    }
    set wrong {}
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} orient {MX R0 R0 R0} {
        if {![dict exists $placed $name]} {
            lappend wrong "$name missing"
        } elseif {[lindex [dict get $placed $name] 0] ne $orient} {
            lappend wrong "$name is [lindex [dict get $placed $name] 0], not $orient"
        }
    }
    if {[llength $wrong] == 0} {
        lassign [dict get $placed u_slice0] orient x0 y0 x1 y1
        if {$x1 > $half_x || $y0 < $half_y - $edge_um} {
            lappend wrong "u_slice0 is not in the northwest quadrant"
        }
        set bottom [lmap name {u_slice1 u_slice2 u_slice3} {lindex [dict get $placed $name] 1}]
        if {$bottom ne [lsort -real $bottom]} {
            lappend wrong "the bottom row is not slices 1, 2, 3 from west to east"
        }
    }
    set queue_cells {}
    foreach inst [$block getInsts] {
        if {[string match u_qm.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend queue_cells $inst
        }
    }
    foreach inst $srams {
        set side [pin_side $inst]
        set region [$block findRegion queue]
        set box [$inst getBBox]
        set faces 0
        set boundaries {}
        if {$region ne "NULL"} {
            set boundaries [$region getBoundaries]
        } else {
            # The fences are gone after legalization, so the queue manager's cells stand in.
            set xs {}
            set ys {}
            foreach cell $queue_cells {
                set cb [$cell getBBox]
                lappend xs [expr {([$cb xMin] + [$cb xMax]) / 2}]
                lappend ys [expr {([$cb yMin] + [$cb yMax]) / 2}]
            }
            if {[llength $xs]} {
                set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
                set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                set boundaries [list [odb::new_Rect $cx $cy $cx $cy]]
            }
        }
        if {[llength $boundaries]} {
            foreach boundary $boundaries {
                switch -- $side {
                    north { set faces [expr {$faces || [$boundary yMin] >= [$box yMax]}] }
                    south { set faces [expr {$faces || [$boundary yMax] <= [$box yMin]}] }
                    east { set faces [expr {$faces || [$boundary xMin] >= [$box xMax]}] }
                    west { set faces [expr {$faces || [$boundary xMax] <= [$box xMin]}] }
                }
            }
        }
        if {!$faces} {
            lappend wrong "[$inst getName] faces $side, away from the queue manager"
        }
    }
    result macro_orientation [expr {[llength $wrong] == 0 && [llength $srams] == 2}] \
        [format "slice 0 MX in the northwest, slices 1 to 3 R0 in the bottom row, %d SRAMs facing the queue manager%s" \
            [llength $srams] [expr {[llength $wrong] ? "; [join $wrong {; }]" : ""}]]

    # Channels between neighbouring slices
    # Fill, decap, tap and antenna cells are not counted, since the routed database fills every
    # channel with them.
    set top_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$inst isPlaced] &&
            [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend top_cells $inst
        }
    }
    set channels {}
    set wide {}
    foreach a $slices {
        foreach b $slices {
            if {[$a getName] >= [$b getName]} {
                continue
            }
            set pa [$a getBBox]
            set pb [$b getBBox]
            set overlap_y [expr {min([$pa yMax], [$pb yMax]) - max([$pa yMin], [$pb yMin])}]
            set overlap_x [expr {min([$pa xMax], [$pb xMax]) - max([$pa xMin], [$pb xMin])}]
            if {$overlap_y > 0} {
                set gap [um [expr {max([$pa xMin], [$pb xMin]) - min([$pa xMax], [$pb xMax])}]]
                set box [list [expr {min([$pa xMax], [$pb xMax])}] [expr {max([$pa yMin], [$pb yMin])}] \
                    [expr {max([$pa xMin], [$pb xMin])}] [expr {min([$pa yMax], [$pb yMax])}]]
            } elseif {$overlap_x > 0} {
                set gap [um [expr {max([$pa yMin], [$pb yMin]) - min([$pa yMax], [$pb yMax])}]]
                set box [list [expr {max([$pa xMin], [$pb xMin])}] [expr {min([$pa yMax], [$pb yMax])}] \
                    [expr {min([$pa xMax], [$pb xMax])}] [expr {max([$pa yMin], [$pb yMin])}]]
            } else {
                continue
            }
            # Only neighbours count. A gap that holds a fence or placed logic is a band, not a plain
            # channel.
            set between 0
            foreach other $slices {
                set po [$other getBBox]
                if {$other ne $a && $other ne $b && [$po xMin] < [lindex $box 2] && [$po xMax] > [lindex $box 0] &&
                    [$po yMin] < [lindex $box 3] && [$po yMax] > [lindex $box 1]} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            set fenced 0
            foreach region [$block getRegions] {
                foreach boundary [$region getBoundaries] {
                    if {[$boundary xMin] < [lindex $box 2] && [$boundary xMax] > [lindex $box 0] &&
                        [$boundary yMin] < [lindex $box 3] && [$boundary yMax] > [lindex $box 1]} {
                        set fenced 1
                    }
                }
            }
            if {!$fenced} {
                set held 0
                foreach inst $top_cells {
                    set ib [$inst getBBox]
                    set cx [expr {([$ib xMin] + [$ib xMax]) / 2}]
                    set cy [expr {([$ib yMin] + [$ib yMax]) / 2}]
                    if {$cx > [lindex $box 0] && $cx < [lindex $box 2] && $cy > [lindex $box 1] && $cy < [lindex $box 3]} {
                        incr held
                    }
                }
                set fenced [expr {$held >= $band_cells}]
            }
            set label "[$a getName]-[$b getName] [format %.1f $gap]"
            if {!$fenced} {
                lappend channels $label
                if {$gap > $top_channel_max_um + 0.01} {
                    lappend wide $label
                }
            }
        }
    }
    result channels [expr {[llength $wide] == 0 && [llength $channels] > 0}] \
        [format "plain channels %s, limit %.0f um" \
            [expr {[llength $channels] ? "[join $channels {, }] um" : "none found between neighbouring slices"}] \
            $top_channel_max_um]

    # Top logic stays out of the slices.
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach slice $slices {
            set sb [$slice getBBox]
            if {[$box xMin] < [$sb xMax] && [$box xMax] > [$sb xMin] && [$box yMin] < [$sb yMax] && [$box yMax] > [$sb yMin]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    # Top signals stay out of the slices on every signal layer.
    set open_layers {}
    foreach slice $slices {
        set sb [$slice getBBox]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [level_of $signal_top]} {
                continue
            }
            set covered 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq $layer && [$box xMin] <= [$sb xMin] && [$box xMax] >= [$sb xMax] &&
                    [um [expr {[$box yMin] - [$sb yMin]}]] <= 2.01 && [um [expr {[$sb yMax] - [$box yMax]}]] <= 2.01} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend open_layers "[$slice getName]/[$layer getName]"
            }
        }
    }
    result slice_keepout [expr {[llength $inside] == 0 && [llength $open_layers] == 0 && [llength $slices] > 0}] \
        [format "%d top cells inside a slice%s, slices open to top routing on: %s" [llength $inside] \
            [expr {[llength $inside] ? " ([join [lrange $inside 0 4] {, }])" : ""}] \
            [expr {[llength $open_layers] ? [join [lrange $open_layers 0 5] {, }] : "no layer"}]]

    # Pin edges and port order
    set misplaced {}
    set spans {}
    set band_y0 [expr {[lindex [dict get $placed u_slice1] 4]}]
    set band_y1 [expr {[lindex [dict get $placed u_slice0] 2]}]
    foreach bterm $signal_pins {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        if {[regexp {^(rx|tx)(\d)_} $name -> direction port]} {
            set wanted south
            dict lappend spans $port [pin_x $bterm]
        } elseif {[string match ahb_* $name]} {
            set wanted notch_west
        } elseif {$name eq "irq" || [string match ring_status* $name]} {
            set wanted notch_south
        } else {
            set wanted west
        }
        if {$edge ne $wanted} {
            lappend misplaced "$name on $edge, not $wanted"
        }
        if {$name eq "clk_core" && ([pin_y $bterm] < $band_y0 || [pin_y $bterm] > $band_y1)} {
            lappend misplaced "clk_core at y [format %.1f [pin_y $bterm]], outside the band"
        }
    }
    set previous -1.0
    for {set port 0} {$port < 8} {incr port} {
        if {![dict exists $spans $port]} {
            lappend misplaced "port $port has no stream pins"
            continue
        }
        set x0 [tcl::mathfunc::min {*}[dict get $spans $port]]
        set x1 [tcl::mathfunc::max {*}[dict get $spans $port]]
        if {$x0 < $previous} {
            lappend misplaced "port $port is not east of port [expr {$port - 1}]"
        }
        set previous $x1
        if {$port < 2} {
            if {$x1 > [lindex [dict get $placed u_slice1] 1]} {
                lappend misplaced "port $port is not in the west margin"
            }
        } else {
            lassign [dict get $placed u_slice[expr {$port / 2}]] orient sx0 sy0 sx1 sy1
            if {$x0 < $sx0 || $x1 > $sx1} {
                lappend misplaced "port $port is not under slice [expr {$port / 2}]"
            }
        }
    }
    result pin_edges [expr {[llength $misplaced] == 0 && [llength $signal_pins] > 0}] \
        [format "%d signal pins: streams south in port order, AHB-Lite on the notch's west-facing edge, irq and ring_status on its south-facing edge, clocks, resets and scan west%s" \
            [llength $signal_pins] [expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 5] {; }]" : ""}]]

    check_chains [expr {[llength $top_core_chains] + [llength $top_fabric_chains] + 4 * $scan_chains(ecn_slice)}]
    check_layers
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL $level: [join $failures {, }]"
    exit 1
}
puts "FLOORPLAN CHECK PASS $level"
exit 0
