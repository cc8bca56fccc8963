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
        set pin [$inst findITerm CLK]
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
