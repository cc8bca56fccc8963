# SETTINGS
# The spine, its corridors and the paths to the taps: a buf_8 every 300 um gave 0.13 to 0.15 ns a
# stage at the slow corner; a buf_16 every 500 um drives the longer wire in 0.2 to 0.28 ns, and
# takes the farthest station's path (5.9 mm) from 23 stages to 14.
set top_clock_trunk_step_um 500
set top_clock_trunk_buffer sg13g2_buf_16
# Within a tap's region the tree builder puts a buffer at least this often.
set top_cts_buffer_distance_um 300
# Regions of the register tree: a module's registers and gates, cut into tiles where they spread
# wider than the span; a region of fewer sinks than the least joins the nearest larger one within
# the reach.
set top_clock_region_um 700.0
set top_clock_region_least 16
set top_clock_region_reach_um 400.0
set top_clock_obstacle_margin_um 10.0  ;# clock paths keep this far from slices, SRAMs and the notch
set top_clock_pin_approach_um 15.0     ;# a slice's or SRAM's tap path ends this far outside its edge
# SRAM clock ahead of the registers' mean arrival at the slow corner: the link SRAM's read (6.8 ns)
# missed by 0.67 ns at a lead of 0.7 (run top-5).
set top_sram_clock_lead_ns 1.4
# Clock wire in the placement estimate, ohm per um. The platform's 2.5 ohm/um is a thin layer's; the
# top's trunks run on the upper layers, and against sign-off's extraction of run top-6 a balance on
# 2.5 put the long trunks 0.4 to 0.7 ns early (station 7's registers at 3.97 ns against a mean of
# 4.60 at the slow corner). With 0.8 ohm/um and the platform's capacitance the estimate of every tap
# of that layout came within -0.12 and +0.22 ns of the extraction.
set top_clock_wire_resistance 0.8e-3
# Delay of one delay buffer in a tap's chain, as the balance of run top-6 measured it.
set top_clock_delay_stage [dict create slow 0.126 typical 0.079 fast 0.053]
# The ECO trims a tap's chain where its extracted arrival is off by more than this.
set top_clock_trim_threshold_ns 0.08

# CLOCK WIRE ESTIMATE
proc use_top_clock_wire {} {
    foreach corner $::loaded_corners {
        set option [expr {[llength $::loaded_corners] > 1 ? [list -corner $corner] : {}}]
        set_wire_rc {*}$option -clock -resistance $::top_clock_wire_resistance \
            -capacitance [expr {1.44812E-04 * $::corner_capacitance($corner)}]
    }
}

# SLICE LATENCY
# A slice's clock pin is due its own latency before the registers' mean arrival. Its view states it
# as the range of its clock tree paths; the mean of the two ends is taken.
proc view_latency {corner} {
    set handle [open build/ecn_slice/ecn_slice_$corner.lib]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $values] != 4} {
        error "build/ecn_slice/ecn_slice_$corner.lib states no clock tree path range"
    }
    return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}

# TOP GROUP
# The taps that the top balances against each other: every hub, due the common target; each slice,
# due its view latency before it; each SRAM, due its lead before it, scaled to each corner by the
# hubs' mean arrival there. Entries {tap offsets}.
proc top_clock_group {hubs block_taps} {
    set slice_latency [dict create]
    foreach corner $::loaded_corners {
        dict set slice_latency $corner [view_latency $corner]
    }
    puts "slice latency from its views: [arrival_text $slice_latency]"
    set hub_means [tap_arrivals $hubs]
    set scale [dict create]
    foreach corner $::loaded_corners {
        set values [lmap hub $hubs {dict get $hub_means [$hub getName] $corner}]
        dict set scale $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set scale [dict map {corner mean} $scale {expr {$mean / [dict get $scale slow]}}]
    set zero [dict map {corner factor} $scale {expr 0.0}]
    set group [lmap hub $hubs {list $hub $zero}]
    foreach tap $block_taps {
        if {[string match clock_tap_u_slice* [$tap getName]]} {
            lappend group [list $tap $slice_latency]
        } else {
            lappend group [list $tap [dict map {corner factor} $scale {expr {$::top_sram_clock_lead_ns * $factor}}]]
        }
    }
    return $group
}

# TRIM ON EXTRACTED ARRIVALS
# The ECO reads each tap's arrival from the extracted parasitics. Every entry of the top group is
# tried as the target; for each, every tap takes the chain length that brings it nearest at all
# corners, and the target whose worst error is least wins (fewest changed buffers among equals).
# Only taps that are off by more than the threshold change.
proc trim_top_clock {} {
    set block [ord::get_db_block]
    set hubs {}
    set block_taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_tap_.*_hub[0-9]+$} $name]} {
            lappend hubs $inst
        } elseif {[regexp {^clock_tap_u_(slice[0-3]|qm_u_(link|desc)_u_macro)$} $name]} {
            lappend block_taps $inst
        }
    }
    if {![llength $hubs] || [llength $block_taps] != 6} {
        error "clock trim: found [llength $hubs] hubs and [llength $block_taps] slice and SRAM taps, expected 6"
    }
    set group [top_clock_group $hubs $block_taps]
    set means [tap_arrivals [lmap entry $group {lindex $entry 0}]]
    set stage $::top_clock_delay_stage
    # The arrival of each tap with its chain removed, plus its offset.
    set bare [dict create]
    set chains [dict create]
    foreach entry $group {
        lassign $entry tap offsets
        set name [$tap getName]
        dict set chains $name [llength [tap_delays $tap]]
        foreach corner $::loaded_corners {
            dict set bare $name $corner [expr {[dict get $means $name $corner] + [dict get $offsets $corner]
                - [dict get $chains $name] * [dict get $stage $corner]}]
        }
    }
    set best ""
    foreach candidate [dict keys $bare] {
        set target [dict map {corner value} [dict get $bare $candidate] {
            expr {$value + [dict get $chains $candidate] * [dict get $stage $corner]}
        }]
        set worst 0.0
        set changes 0
        set plan [dict create]
        dict for {name arrivals} $bare {
            set count_best 0
            set error_best ""
            for {set count 0} {$count <= $::clock_delay_limit} {incr count} {
                set error 0.0
                dict for {corner value} $arrivals {
                    set error [expr {max($error, abs([dict get $target $corner] - $value - $count * [dict get $stage $corner]))}]
                }
                if {$error_best eq "" || $error < $error_best} {
                    set count_best $count
                    set error_best $error
                }
            }
            set now 0.0
            dict for {corner value} $arrivals {
                set now [expr {max($now, abs([dict get $target $corner] - $value - [dict get $chains $name] * [dict get $stage $corner]))}]
            }
            if {$now <= $::top_clock_trim_threshold_ns} {
                set count_best [dict get $chains $name]
                set error_best $now
            }
            dict set plan $name [list $count_best $error_best $now]
            set worst [expr {max($worst, $error_best)}]
            incr changes [expr {abs($count_best - [dict get $chains $name])}]
        }
        if {$best eq "" || $worst < [lindex $best 1] - 1e-6 || (abs($worst - [lindex $best 1]) <= 1e-6 && $changes < [lindex $best 2])} {
            set best [list $candidate $worst $changes $plan]
        }
    }
    lassign $best candidate worst changes plan
    puts [format "clock trim: target %s, worst error %.3f ns, %d delay buffers added or removed" $candidate $worst $changes]
    foreach entry $group {
        set tap [lindex $entry 0]
        set name [$tap getName]
        lassign [dict get $plan $name] count error now
        if {$count != [dict get $chains $name]} {
            puts [format "clock trim: %-36s %s, %d delay buffers to %d, %.3f ns off to %.3f" $name \
                [arrival_text [dict get $means $name]] [dict get $chains $name] $count $now $error]
            set_tap_delay $tap $count
        }
    }
    return $changes
}

# OBSTACLES
# Boxes in DBU, {x0 y0 x1 y1}, that no clock path may cross: the slices, the SRAMs and the
# obstructions (the notch), each grown by the margin given.
proc clock_obstacles {margin_um} {
    set block [ord::get_db_block]
    set margin [microns_to_dbu $margin_um]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    # The notch of the L-shaped die is covered by routing obstructions.
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

# Whether the axis-parallel segment between two points crosses any of the boxes.
proc segment_blocked {from to boxes} {
    lassign $from x0 y0
    lassign $to x1 y1
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $hx > $bx0 && $ly < $by1 && $hy > $by0} {
            return 1
        }
    }
    return 0
}

# A point just outside the box of the instance that holds the pin, on the side nearest the pin.
proc pin_approach {iterm distance_um} {
    lassign [iterm_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set d [microns_to_dbu $distance_um]
    set gaps [list \
        [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $d}] $y]] \
        [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $d}] $y]] \
        [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $d}]]] \
        [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $d}]]]]
    return [lindex [lsort -integer -index 0 $gaps] 0 1]
}

# ROUTES FROM THE SPINE
# The spine runs east from the clock port along the port's own row. A point is reached straight from
# the spine where the upright from the spine to it is free; otherwise by a corridor, an upright at an
# x where no obstacle stands between the spine and the point's row, and then along that row. Each
# corridor is one trunk, shared by every point that uses it. Returns a list of {corridor corners},
# where corridor is "" for the spine.
proc corridor_candidates {boxes} {
    set die [[ord::get_db_block] getDieArea]
    set edges [list [$die xMin] [$die xMax]]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set xs {}
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set a [lindex $edges [expr {$i - 1}]]
        set b [lindex $edges $i]
        if {$b - $a >= [microns_to_dbu 10]} {
            lappend xs [expr {($a + $b) / 2}]
        }
    }
    return $xs
}

proc spine_route {point spine_y boxes candidates} {
    lassign $point x y
    if {![segment_blocked [list $x $spine_y] $point $boxes]} {
        return [list "" [list [list $x $spine_y] $point]]
    }
    set best ""
    foreach cx $candidates {
        if {[segment_blocked [list $cx $spine_y] [list $cx $y] $boxes] || [segment_blocked [list $cx $y] $point $boxes]} {
            continue
        }
        if {$best eq "" || abs($cx - $x) < abs($best - $x)} {
            set best $cx
        }
    }
    if {$best eq ""} {
        error "no clock corridor reaches ($x, $y)"
    }
    set side [expr {$y < $spine_y ? "south" : "north"}]
    return [list "${best}_$side" [list [list $best $y] $point]]
}

# BALANCE
# Each group's taps are brought to a common arrival at every corner by delay buffers in front of
# them. A tap has an offset at each corner by which it is due before the group's target (a slice's
# own latency, an SRAM's lead); the target is the latest arrival less offset of any tap in the group,
# judged without its delay buffers so that an overshoot does not raise it. The first guess of a
# buffer's delay is a buf_4 into a buf_4; each later round measures it on the chains that changed.
# Entries: {tap offsets}, offsets a dict by corner.
proc balance_groups {groups rounds label} {
    set stage [dict create slow 0.125 typical 0.08 fast 0.055]
    set entries [concat {*}$groups]
    set taps [lmap entry $entries {lindex $entry 0}]
    set before ""
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [tap_arrivals $taps]
        set chains [dict create]
        foreach tap $taps {
            dict set chains [$tap getName] [llength [tap_delays $tap]]
        }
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
            set stage [dict map {corner sum} $gained {expr {max(0.01, $sum / $added)}}]
        }
        set before [dict create]
        foreach tap $taps {
            set name [$tap getName]
            dict set before $name [dict merge [dict create count [dict get $chains $name]] [dict get $means $name]]
        }
        set worst 0.0
        foreach group $groups {
            set target [dict create]
            foreach entry $group {
                lassign $entry tap offsets
                set name [$tap getName]
                dict for {corner mean} [dict get $means $name] {
                    set bare [expr {$mean - [dict get $chains $name] * [dict get $stage $corner] + [dict get $offsets $corner]}]
                    if {![dict exists $target $corner] || $bare > [dict get $target $corner]} {
                        dict set target $corner $bare
                    }
                }
            }
            foreach entry $group {
                lassign $entry tap offsets
                set name [$tap getName]
                set chain [dict get $chains $name]
                set best 0
                set best_error ""
                for {set count 0} {$count <= $::clock_delay_limit} {incr count} {
                    set error 0.0
                    dict for {corner mean} [dict get $means $name] {
                        set shift [expr {($count - $chain) * [dict get $stage $corner]}]
                        set error [expr {max($error, abs([dict get $target $corner] - [dict get $offsets $corner] - $mean - $shift))}]
                    }
                    if {$best_error eq "" || $error < $best_error} {
                        set best $count
                        set best_error $error
                    }
                }
                set worst [expr {max($worst, $best_error)}]
                if {$round == $rounds || [llength $groups] == 1} {
                    puts [format "%s round %d: %-34s %s, %d delay buffers, %d wanted, %.3f ns off" $label $round $name \
                        [arrival_text [dict get $means $name]] $chain $best $best_error]
                }
                if {$round < $rounds && $best != $chain} {
                    set_tap_delay $tap $best
                }
            }
        }
        puts [format "%s round %d: delay buffer %s, worst error %.3f ns" $label $round [arrival_text $stage] $worst]
        detailed_placement -max_displacement {1200 1200}
    }
}

# FANOUT
# A clock buffer with more loads than the limit gets copies beside it, driven by its own input, each
# taking up to the limit of its loads in order along x, so that no level is added.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] has [llength $loads] loads and its driver [$inst getName] is no buffer"
        }
        set loads [lsort -integer -index 0 [lmap iterm $loads {list [lindex [iterm_center $iterm] 0] $iterm}]]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name [$inst getName]_split$group
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$clone findITerm A] connect [$input getNet]
            [$clone findITerm X] connect $output
            set xs {}
            set ys {}
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [iterm_center $iterm] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $output
            }
            $clone setLocation [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + [lindex [inst_center $inst] 0]) / 2}] \
                [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [lindex [inst_center $inst] 1]) / 2}]
            $clone setPlacementStatus PLACED
            incr split
        }
    }
    puts "clock buffers copied for fanout over $limit: $split"
    return $split
}
