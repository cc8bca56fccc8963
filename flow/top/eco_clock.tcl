# TOP STEPS AHEAD OF THE ECO'S REPAIRS
# Slice output buffers (flow/top/eco_pins.tcl), then the clock trim.
source flow/top/eco_pins.tcl

# TOP CLOCK TRIM IN THE ECO
# The tree's balance ran on the placement estimate; here each tap's chain of delay buffers is
# trimmed against the arrivals that the routed database's extraction gives (trim_top_clock in
# flow/top/clock_tree.tcl). The new buffers are legalized and routed with the round's other changes.
source flow/slice/clock_tree.tcl
source flow/top/clock_tree.tcl
puts "eco: [trim_top_clock] clock delay buffers added or removed"
