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
