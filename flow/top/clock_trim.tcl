# TRIM OF THE ROUTED TOP'S CLOCK
# The ECO reads each tap's arrival from the extracted parasitics. Every entry of the top group is
# tried as the target; for each, every tap takes the chain length that brings it nearest at all
# corners, and only taps that are off by more than the threshold change. Of the targets whose worst
# error is within the threshold, the one that adds the fewest buffers wins (then the fewest changed,
# then the least error); with none within it, the least error (then the fewest changed).
#
# A buffer added to a routed database needs free sites beside its tap, while one removed frees them.
# In run release-7 the least-error target (worst 0.069 ns) added 76 buffers, two at nearly every tap,
# and the first ECO round's detailed route held about 1,100 markers after eight iterations, in the
# ring manager's logic beside the ring hub's tap, where the first detailed route had needed eleven
# iterations for its last 28 markers. On the same extraction a target within the threshold (worst
# 0.076 ns) changes 25 buffers and adds 5.
#
# This replaces trim_top_clock of flow/top/clock_tree.tcl (which the ECO no longer calls) without
# changing that file, which the clock tree stage also reads.
proc trim_routed_clock {} {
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
    set candidates {}
    foreach candidate [dict keys $bare] {
        set target [dict map {corner value} [dict get $bare $candidate] {
            expr {$value + [dict get $chains $candidate] * [dict get $stage $corner]}
        }]
        set worst 0.0
        set changes 0
        set added 0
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
            incr added [expr {max(0, $count_best - [dict get $chains $name])}]
        }
        lappend candidates [list $candidate $worst $changes $added $plan]
    }
    # lsort is stable, so the last sort's key comes first.
    set within {}
    foreach entry $candidates {
        if {[lindex $entry 1] <= $::top_clock_trim_threshold_ns} {
            lappend within $entry
        }
    }
    if {[llength $within]} {
        set best [lindex [lsort -integer -index 3 [lsort -integer -index 2 [lsort -real -index 1 $within]]] 0]
    } else {
        set best [lindex [lsort -real -index 1 [lsort -integer -index 2 $candidates]] 0]
    }
    lassign $best candidate worst changes added plan
    puts [format "clock trim: target %s, worst error %.3f ns, %d delay buffers added or removed, %d of them added" $candidate $worst $changes $added]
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
