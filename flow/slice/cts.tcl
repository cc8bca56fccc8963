source flow/settings.tcl
source flow/common/libraries.tcl
source flow/slice/channels.tcl
source flow/slice/clock_tree.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_slice {slow fast}
read_db $build/5_place.odb
read_sdc flow/sdc/ecn_slice_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells

# CHANNEL CLOCKS
buffer_channel_clocks $cts_root_buffer

# CLOCK REGIONS
# The sinks of clk_core are split by region around the SRAM column: the port band above it, the
# strip east of it, the logic below it, each channel's buffer at its mouth and each clock gate.
set block [ord::get_db_block]
set clock_port [$block findNet clk_core]
set column [sram_column]
set column_east [[[lindex $column 0] getBBox] xMax]
set band_bottom [[[lindex $column 0] getBBox] yMax]
set column_bottom [[[lindex $column end] getBBox] yMin]
set regions [dict create]
set channel_buffers {}
set gates {}
foreach iterm [$clock_port getITerms] {
    set inst [$iterm getInst]
    lassign [iterm_center $iterm] x y
    if {[string match channel*_clock* [$inst getName]]} {
        lappend channel_buffers $inst
        continue
    }
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    # The top SRAM's clock pin lies on its upper edge, which faces the port band.
    if {$y >= $band_bottom || [[$inst getMaster] isBlock]} {
        dict lappend regions port $iterm
    } elseif {$y <= $column_bottom} {
        dict lappend regions below $iterm
    } elseif {$x >= $column_east} {
        dict lappend regions strip $iterm
    } else {
        error "clock sink [$iterm getName /] lies beside the SRAM column"
    }
}
dict for {region sinks} $regions {
    puts "clock region $region: [llength $sinks] sinks"
}

# TRUNK
# The trunk leaves the port, crosses the port band to the strip and runs down it to the foot of the
# SRAM column, so that no clock net crosses an SRAM. Every region hangs off the trunk buffer nearest
# to it. The port band's tap hangs off the corner where the trunk turns down the strip rather than
# the root, so that it shares more of the trunk with the other regions.
lassign [clock_driver_point $clock_port] port_x port_y
set root [clock_path clock_trunk_root $clock_port [list [list $port_x [expr {$port_y - [microns_to_dbu 20]}]]]]
set root_y [lindex [clock_driver_point $root] 1]
lassign [sinks_center [dict get $regions strip]] spine_x strip_y
set foot_y [expr {$column_bottom - [microns_to_dbu 20]}]
set foot [clock_path clock_trunk_spine $root [list [list $spine_x $root_y] [list $spine_x $foot_y]]]

lassign [sinks_center [dict get $regions port]] band_x band_y
set node [nearest_trunk_net clock_trunk_spine [list $spine_x $root_y]]
set taps [list [clock_tap port $node [list [list $band_x $root_y] [list $band_x $band_y]] [dict get $regions port]]]

foreach channel $channel_buffers {
    set node [nearest_trunk_net clock_trunk_spine [inst_center $channel]]
    [$channel findITerm A] disconnect
    [$channel findITerm A] connect $node
    lappend taps $channel
}
set node [nearest_trunk_net clock_trunk_spine [list $spine_x $strip_y]]
lappend taps [clock_tap strip $node [list [list $spine_x $strip_y]] [dict get $regions strip]]

foreach iterm $gates {
    lassign [iterm_center $iterm] x y
    set name [regsub -all {[^a-z0-9]+} [lindex [split [[$iterm getInst] getName] .] 0] _]_gate
    lappend taps [clock_tap $name $foot [list [list $x [expr {$y + [microns_to_dbu 10]}]]] [list $iterm]]
}
lassign [sinks_center [dict get $regions below]] below_x below_y
lappend taps [clock_tap below $foot [list [list $below_x $foot_y] [list $below_x $below_y]] [dict get $regions below]]

# BRANCH TREES
# Each tap and each gate's output gets its own tree. The gates' outputs are named as well, because
# the tree builder leaves a net behind a gate unbuffered unless it is listed. Liberty's fanout limit
# of 8 holds for clock nets too, so the leaf clusters take 8 sinks at most. The tree gets no wider
# rule, because the global router dropped such rules net by net in the strip after long rounds of
# congestion.
set tree_nets {}
foreach tap $taps {
    set net [[$tap findITerm X] getNet]
    if {[llength [$net getITerms]] > 2} {
        lappend tree_nets [$net getName]
    }
}
foreach iterm $gates {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $clock_branch_distance_um \
    -apply_ndr none \
    -repair_clock_nets

# CLOCK NETS ACROSS THE SRAMS
# None is expected, since every tree stays in its own region. Any that is found gets its buffer at
# the mouth before the taps are balanced.
buffer_channel_nets cts_clock CLOCK
detailed_placement

# TAP BALANCE
# Each tap is delayed until its registers' mean arrival meets that of the latest tap at both
# corners, which also clocks each gate early by its own tree's latency. The tree builder leaves
# each SRAM's clock pin on its region's tap, about 0.5 ns ahead of the registers, which the SRAM's
# inputs would lose. Each SRAM therefore gets a tap of its own, delayed to just ahead of the
# registers, once the regions above it are balanced.
balance_taps $taps {} $clock_balance_rounds
balance_taps $taps [macro_taps] $clock_balance_rounds

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, which exists only now, so the SDC is
# read again before any repair.
set ::clock_tree_built 1
read_sdc flow/sdc/ecn_slice_func.sdc
estimate_parasitics -placement

# REPAIR
# Setup is repaired in the functional mode, without buffer removal, which would undo the buffers at
# the channel mouths. Hold is repaired with the scan enable free, so that the shift paths from each
# flop to the next get their hold buffers as well.
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
set_case_analysis 0 [get_ports scan_en]

# NETS ACROSS THE SRAMS
buffer_channel_nets cts SIGNAL

# LEGALIZATION OF THE REPAIR
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/6_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/6_cts_hold.txt
report_clock_skew > $build/reports/6_cts_skew.txt
set summary $build/reports/6_cts_summary.txt
tee -quiet -file $summary {report_worst_slack -max -digits 3}
tee -quiet -append -file $summary {report_tns -digits 3}
tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
tee -quiet -append -file $summary {report_tns -min -digits 3}
tee -quiet -append -file $summary {report_clock_min_period}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}
tee -quiet -append -file $summary {report_cell_usage}

write_db $build/6_cts.odb
