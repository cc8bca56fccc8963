# PATH SIZING
# repair_timing can leave an endpoint under the setup margin with its whole chain of weak cells at
# their drive. In run top-7 the second ECO round's repair swapped the inputs of two gates on the ring
# manager's path from u_ring.interval_cycles[0] to u_ring.ring_send[0] and reported +0.095 ns, but
# sized none of its cells: on the first round's extraction that path read -0.034 ns, and sign-off read
# -0.039 ns after the reroute. It runs through sixteen cells of drive 1 or 2 with slews of 0.4 to
# 0.8 ns at the slow corner. Here every cell of such a path that drives with strength 1 or 2 takes
# the next drive of its own function, as long as the earliest hold slack at its output stays above a
# floor. A pass whose result leaves the worst slack of the paths it worked on lower than before is
# undone, and the passes stop there. next_drive comes from the script that sources this one. Returns the cells
# changed, as a list of name and master pairs.
proc upsize_weak_paths {margin_ns hold_floor_ns {paths 20} {passes 3}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $paths \
                           -endpoint_path_count 1 -slack_max $margin_ns]
        if {[llength $path_ends] == 0} {
            break
        }
        # The path ends belong to the search that found them, and a later timing query (the hold
        # slack below) can free them: in run release-1 reading the next path end after such a query
        # stopped the session with a segmentation fault. Each one is therefore read out in full first.
        set endpoints {}
        set worst_before 1e9
        set path_pins {}
        foreach path_end $path_ends {
            set worst_before [expr {min($worst_before, [get_property $path_end slack])}]
            lappend endpoints [get_property $path_end endpoint]
            foreach point [get_property $path_end points] {
                lappend path_pins [get_property $point pin]
            }
        }
        set candidates [dict create]
        foreach pin $path_pins {
            # Outputs of cells on the data path only; clock network pins carry a clock.
            if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] > 0} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {_([12])$} $master]} {
                continue
            }
            if {[get_property $pin slack_min] < $hold_floor_ns} {
                continue
            }
            set larger [next_drive $master]
            if {$larger ne "" && [lsearch -exact $::dont_use_cells $larger] < 0} {
                dict set candidates $inst_name [list $master $larger]
            }
        }
        if {[dict size $candidates] == 0} {
            break
        }
        dict for {inst_name masters} $candidates {
            [$block findInst $inst_name] swapMaster [$db findMaster [lindex $masters 1]]
        }
        set worst_after 1e9
        foreach endpoint $endpoints {
            set worst_after [expr {min($worst_after, [get_property $endpoint slack_max])}]
        }
        puts [format "path sizing: pass %d, %d paths under %.3f ns, %d cells up, worst %.3f to %.3f ns" \
                  $pass [llength $path_ends] $margin_ns [dict size $candidates] $worst_before $worst_after]
        if {$worst_after < $worst_before} {
            dict for {inst_name masters} $candidates {
                [$block findInst $inst_name] swapMaster [$db findMaster [lindex $masters 0]]
            }
            puts "path sizing: pass $pass undone"
            break
        }
        dict for {inst_name masters} $candidates {
            lappend changed [list $inst_name [lindex $masters 1]]
        }
    }
    return $changed
}
