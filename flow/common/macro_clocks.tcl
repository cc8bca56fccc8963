# An SRAM's read data leaves 6.4 to 6.6 ns after its clock at the slow corner, where its address has
# several nanoseconds to spare. Each SRAM whose master is named takes its clock from the tree net the
# given number of buffers above its own, so that it is clocked earlier by about that many buffer
# delays. The walk stops at a buffer whose name matches the stop pattern (the channel mouths), so
# that the clock still enters a channel by its mouth.
proc clock_macros_early {masters levels stop_pattern} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            error "[$inst getName] has no clock pin on a clock net"
        }
        set net [$pin getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [string match $stop_pattern [$driver getName]]} {
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        if {$net ne [$pin getNet]} {
            $pin disconnect
            $pin connect $net
            incr moved
            puts "clock of [$inst getName] taken from [$net getName], $level buffers up"
        }
    }
    return $moved
}

# Each SRAM whose master is named takes its clock from the first tree net above its own whose slow
# arrival lies at least the lead given ahead of the registers' mean arrival.
proc clock_macros_ahead {masters lead_ns stop_pattern} {
    set block [ord::get_db_block]
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        lappend arrivals [dict get $corners slow]
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9 - $lead_ns}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            error "[$inst getName] has no clock pin on a clock net"
        }
        set net [$pin getNet]
        set level 0
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match $stop_pattern [[$driver getInst] getName]]} {
                break
            }
            set vertex [lindex [[get_pins [string map {\\ ""} [$driver getName /]]] vertices] 0]
            set arrival [expr {[dict get [dict get [::clock_arrival::at_vertex $vertex rise] clk_core] slow] * 1e9}]
            if {$arrival <= $target} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
            incr level
        }
        if {$net ne [$pin getNet]} {
            $pin disconnect
            $pin connect $net
            puts [format "clock of %s taken from %s, %d buffers up, target %.3f ns" [$inst getName] [$net getName] $level $target]
        }
    }
}
