# The core clock of the functional mode runs at 6 ns in place of 8.333 ns, which setup can't meet.
set inputs [lindex $argv 0]
set path [file join $inputs sdc ecn_switch_func.sdc]

set handle [open $path]
set text [read $handle]
close $handle
set count [regsub {(create_clock -name clk_core -period) 8\.333 } $text {\1 6.000 } text]
if {$count != 1} {
    error "no 8.333 ns clk_core in $path"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "case short_period: clk_core at 6.000 ns in the functional mode"
