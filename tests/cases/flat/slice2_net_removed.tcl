# The parasitics of u_slice2 lose the first net that has a driver and a load, at every corner. The
# other three positions keep the whole slice file.
set inputs [lindex $argv 0]

foreach folder [glob -type d [file join $inputs spef *]] {
    set source [open [file join $folder ecn_slice.spef]]
    set target [file join $folder u_slice2.spef]
    file delete $target
    set output [open $target w]
    set removed ""
    set held {}
    set names [dict create]
    while {[gets $source line] >= 0} {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
        }
        if {$removed eq "" && [string match "\*D_NET *" $line]} {
            set held [list $line]
            continue
        }
        if {[llength $held]} {
            lappend held $line
            if {![string match "\*END*" $line]} {
                continue
            }
            set block [join $held \n]
            set held {}
            if {[regexp -line {^\*I\s+\S+\s+O(\s|$)} $block] && [regexp -line {^\*I\s+\S+\s+I(\s|$)} $block]} {
                set removed [lindex [lindex [split $block \n] 0] 1]
                continue
            }
            puts $output $block
            continue
        }
        puts $output $line
    }
    close $source
    close $output
    if {$removed eq ""} {
        error "no net with a driver and a load in $folder/ecn_slice.spef"
    }
    if {[dict exists $names $removed]} {
        set removed "$removed ([dict get $names $removed])"
    }
    puts "case slice2_net_removed: [file tail $folder] u_slice2 without net $removed"
}
