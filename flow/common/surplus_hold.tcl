# SURPLUS HOLD BUFFERS
# Hold buffers put in on the estimates of an earlier stage can sit on paths that miss setup at the
# slow corner once routed, while the path's hold slack at the fast corner exceeds the buffer's own
# fast delay (run top-5: two to six delay cells, up to 2 ns at the slow corner, on stream inputs whose
# hold slack at the fast corner was 0.3 to 1.0 ns). A delay cell or buffer named hold* on a failing
# setup path is removed while the worst hold slack through it, less its fast delay, stays above the
# margin. The timing is updated after each removal. Returns the names removed.
proc remove_surplus_hold_buffers {margin_ns {paths 500}} {
    # The candidates are collected first, since a path object does not survive a netlist change.
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $paths \
                          -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path_end points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {[regexp {^(hold[0-9]+)/X$} $pin_name -> inst_name]} {
                dict set candidates $inst_name 1
            }
        }
    }
    set removed {}
    foreach inst_name [dict keys $candidates] {
        set input [get_pins -quiet $inst_name/A]
        set output [get_pins -quiet $inst_name/X]
        if {[llength $input] != 1 || [llength $output] != 1} {
            continue
        }
        set slack [get_property $output slack_min]
        # Arrivals are the earliest over the loaded corners, so this is the fast delay.
        set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        if {$slack - $delay > $margin_ns} {
            remove_buffers $inst_name
            lappend removed $inst_name
        }
    }
    return $removed
}
