# TOP STEPS AHEAD OF THE ECO'S REPAIRS
# Slice output buffers (flow/top/eco_pins.tcl), then the clock trim.
source flow/top/eco_pins.tcl

# TOP CLOCK TRIM IN THE ECO
# The tree's balance ran on the placement estimate; here each tap's chain of delay buffers is
# trimmed against the arrivals that the routed database's extraction gives (trim_routed_clock in
# flow/top/clock_trim.tcl). The new buffers are legalized and routed with the round's other changes.
# The first round alone trims. A chain that a round changes is built again, its cells are legalized
# among placed logic and its nets lose their wires; in run release-6 the second round added one
# buffer to the ring hub's chain of 21 (0.080 ns off, at the threshold) and its detailed route kept
# 712 markers at the ring manager after five iterations, on the chain's nets and their neighbours.
source flow/slice/clock_tree.tcl
source flow/top/clock_tree.tcl
source flow/top/clock_trim.tcl
if {$round_name eq "eco"} {
    puts "eco: [trim_routed_clock] clock delay buffers added or removed"
} else {
    puts "eco: the clock taps' delay chains are kept in this round"
}
