source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch {slow typical fast}
read_db $build/5_place.odb

# SLICE VIEWS
# The top is placed against the slice's early views. From the tree on it takes the routed slice's
# views, so every slice instance moves to the final LEF's master, which differs only in its
# obstructions.
read_lef build/ecn_slice/ecn_slice.lef
set final_slice [[[ord::get_db] findLib ecn_slice] findMaster ecn_slice]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ecn_slice"} {
        $inst swapMaster $final_slice
    }
}

source flow/slice/clock_tree.tcl
source flow/top/clock_tree.tcl
set clock_trunk_step_um $top_clock_trunk_step_um
set clock_trunk_buffer $top_clock_trunk_buffer
set flow_test_controls_free 1
read_sdc flow/sdc/ecn_switch_func.sdc
source flow/common/layers.tcl
use_top_clock_wire
set_dont_use $dont_use_cells

# SINKS
# Every sink leaves clk_core: the slices' and the SRAMs' clock pins, the clock gates and the registers.
# Given them all (run top-4), the tree builder built one H-tree over the whole L, balanced the slices
# by a chain of 45 buffers and the SRAMs by 1.0 ns of delay before every register; with the SRAMs
# and slices taken out (run top-5) its tree still spread the port registers over 1.3 ns at the slow
# corner, and shared only the port buffer with the slices. The tree is now built as the slice's is:
# a spine from the port, a tap for each region's registers, each gate, each SRAM and each slice,
# the tree builder below each tap alone, and delay buffers in front of the taps to balance them.
set block [ord::get_db_block]
set port_net [$block findNet clk_core]
set slice_pins {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ecn_slice"} {
        lappend slice_pins $iterm
    } elseif {[$master getName] in $macros(ecn_switch)} {
        lappend sram_pins $iterm
    } elseif {[string match *lgcp* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $slice_pins] != 4 || [llength $sram_pins] != 2} {
    error "expected the clock pins of four slices and two SRAMs on clk_core, found [llength $slice_pins] and [llength $sram_pins]"
}
foreach iterm [concat $slice_pins $sram_pins $gate_pins $register_pins] {
    $iterm disconnect
}
puts "clk_core sinks: [llength $register_pins] registers, [llength $gate_pins] gates, 2 SRAMs, 4 slices"

# REGIONS
# The registers and gates of one module form a region; a module whose sinks spread wider or taller
# than the region span is cut into tiles of that span, and a region of fewer sinks than the least
# joins the nearest larger one within the reach given.
proc sink_module {iterm} {
    return [lindex [split [[$iterm getInst] getName] .] 0]
}
set span [microns_to_dbu $top_clock_region_um]
set modules [dict create]
foreach iterm [concat $register_pins $gate_pins] {
    dict lappend modules [sink_module $iterm] $iterm
}
set regions [dict create]
dict for {module sinks} $modules {
    set xs [lmap iterm $sinks {lindex [iterm_center $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_center $iterm] 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x0 + 1) / double($span))))}]
    set rows [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $y0 + 1) / double($span))))}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $x0 + 1) / double($columns)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - $y0 + 1) / double($rows)}]
    foreach iterm $sinks {
        lassign [iterm_center $iterm] x y
        set name [regsub -all {[^A-Za-z0-9]+} $module _]
        if {$columns * $rows > 1} {
            append name _[expr {int(($x - $x0) / $width)}]_[expr {int(($y - $y0) / $height)}]
        }
        dict lappend regions $name $iterm
    }
}
set reach [microns_to_dbu $top_clock_region_reach_um]
foreach name [lsort [dict keys $regions]] {
    set sinks [dict get $regions $name]
    if {[llength $sinks] >= $top_clock_region_least} {
        continue
    }
    lassign [sinks_center $sinks] x y
    set best ""
    dict for {other members} $regions {
        if {$other eq $name || [llength $members] < $top_clock_region_least} {
            continue
        }
        lassign [sinks_center $members] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict lappend regions $best {*}$sinks
        dict unset regions $name
        puts "clock region $name ([llength $sinks] sinks) joins $best"
    }
}

# SPINE AND CORRIDORS
set boxes [clock_obstacles $top_clock_obstacle_margin_um]
set candidates [corridor_candidates $boxes]
lassign [clock_driver_point $port_net] port_x spine_y
set ends {}
dict for {name sinks} $regions {
    dict set ends $name [sinks_center $sinks]
}
foreach iterm [concat $slice_pins $sram_pins] {
    dict set ends [[$iterm getInst] getName] [pin_approach $iterm $top_clock_pin_approach_um]
}
set routes [dict create]
set spine_end $port_x
set corridors [dict create]
dict for {name point} $ends {
    set route [spine_route $point $spine_y $boxes $candidates]
    dict set routes $name $route
    lassign $route corridor corners
    lassign [lindex $corners 0] x y
    if {$corridor eq ""} {
        set spine_end [expr {max($spine_end, $x)}]
    } else {
        set spine_end [expr {max($spine_end, $x)}]
        if {![dict exists $corridors $corridor] || abs($y - $spine_y) > abs([lindex [dict get $corridors $corridor] 1] - $spine_y)} {
            dict set corridors $corridor [list $x $y]
        }
    }
}
if {[segment_blocked [list $port_x $spine_y] [list $spine_end $spine_y] $boxes]} {
    error "the clock spine from the port east to [expr {$spine_end / 1000.0}] um crosses an obstacle"
}
set spine [clock_path clock_trunk_spine $port_net [list [list $spine_end $spine_y]]]
dict for {corridor end} $corridors {
    lassign $end x y
    set node [nearest_trunk_net clock_trunk_spine [list $x $spine_y]]
    clock_path clock_trunk_corridor_$corridor $node [list [list $x $spine_y] $end]
    puts [format "clock corridor %s from the spine to (%.1f, %.1f)" $corridor [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc route_start {route spine_y} {
    lassign $route corridor corners
    if {$corridor eq ""} {
        return [nearest_trunk_net clock_trunk_spine [list [lindex $corners 0 0] $spine_y]]
    }
    return [nearest_trunk_net clock_trunk_corridor_$corridor [lindex $corners 0]]
}

# TAPS
# Each region's path from the spine ends in hub buffers. The first hub drives the region's tap, whose
# registers get a tree of their own, and each hub one tap for each of up to seven of the region's
# gates, whose output gets a tree of its own, so that no hub drives more than eight. Each slice and
# SRAM has a path of its own that ends in its tap.
set hubs {}
set hub_groups {}
set tree_nets {}
set zero [dict create slow 0.0 typical 0.0 fast 0.0]
dict for {name sinks} $regions {
    set route [dict get $routes $name]
    set end_net [clock_path clock_trunk_$name [route_start $route $spine_y] [lindex $route 1]]
    set point [lindex $route 1 end]
    set registers {}
    set gates {}
    foreach iterm $sinks {
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    set loads [expr {[llength $registers] ? [list registers] : {}}]
    lappend loads {*}$gates
    set hub_index 0
    for {set first 0} {$first < [llength $loads]} {incr first 7} {
        set hub_name clock_tap_${name}_hub$hub_index
        set hub_net [clock_buffer $hub_name $clock_tap_buffer $end_net $point]
        lappend hubs [$block findInst $hub_name]
        set group {}
        foreach load [lrange $loads $first [expr {$first + 6}]] {
            if {$load eq "registers"} {
                set tap_net [clock_buffer clock_tap_$name $clock_tap_buffer $hub_net [sinks_center $registers]]
                foreach iterm $registers {
                    $iterm connect $tap_net
                }
                lappend group [list [$block findInst clock_tap_$name] $zero]
                lappend tree_nets [$tap_net getName]
                continue
            }
            set gate_name clock_tap_${name}_gate[llength $tree_nets]
            lassign [iterm_center $load] x y
            $load connect [clock_buffer $gate_name $clock_tap_buffer $hub_net [list $x [expr {$y + [microns_to_dbu 6]}]]]
            lappend group [list [$block findInst $gate_name] $zero]
            lappend tree_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
        }
        lappend hub_groups $group
        incr hub_index
    }
}
set block_taps {}
foreach iterm [concat $slice_pins $sram_pins] {
    set inst_name [[$iterm getInst] getName]
    set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]
    set route [dict get $routes $inst_name]
    set net [clock_path clock_trunk_$name [route_start $route $spine_y] [lindex $route 1] clock_tap_$name]
    $iterm connect $net
    lappend block_taps [list [$block findInst clock_tap_$name] $iterm]
}

# The fabric clock's registers and gates get the tree builder's own tree.
set fabric_net [$block findNet clk_fabric]
lappend tree_nets [$fabric_net getName]
foreach iterm [$fabric_net getITerms] {
    if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
detailed_placement -max_displacement {1200 1200}

# BRANCH TREES
# The tree builder splits its net list at spaces and looks each name up as it is, so the list goes to
# it as plain text: a Tcl list would escape the brackets in the gates' net names once more.
# Liberty's fanout limit of 8 holds for clock nets too, so the leaf clusters take 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [join [lsort -unique $tree_nets] " "] \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $top_cts_buffer_distance_um \
    -apply_ndr none \
    -repair_clock_nets
detailed_placement -max_displacement {1200 1200}
# The tree builder gave the first buffer of each crossbar clock gate's branch 16 loads (40 nets,
# run top-5), and a hub or a spine buffer can drive more than 8 taps; the library allows 8 on clocks
# too.
split_clock_fanout 8
detailed_placement -max_displacement {1200 1200}

# BALANCE
# First each hub's taps are brought to the latest of them, so that gated and free registers of a
# region meet; then the hubs, the slices and the SRAMs to one target (top_clock_group).
balance_groups $hub_groups $clock_balance_rounds "clock hub"
estimate_parasitics -placement
set top_group [top_clock_group $hubs [lmap entry $block_taps {lindex $entry 0}]]
balance_groups [list $top_group] $clock_balance_rounds "clock top"

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc flow/sdc/ecn_switch_func.sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -repair_tns 100 -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin_ns -max_utilization $place_max_utilization
detailed_placement -max_displacement {1200 1200}
optimize_mirroring
check_placement -verbose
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
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $summary {report_design_area}

write_db $build/6_cts.odb
