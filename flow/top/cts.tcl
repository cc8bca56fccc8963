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
set clock_trunk_step_um $top_clock_trunk_step_um
set flow_test_controls_free 1
read_sdc flow/sdc/ecn_switch_func.sdc
source flow/common/layers.tcl
set_dont_use $dont_use_cells

# SLICE CLOCK PINS
# The slices leave the tree builder's sinks. Given them, it balanced their insertion delay by a chain
# of 45 buffers in front of the register tree (9 ns of latency). They get clock paths of their own
# below, balanced against the registers.
set block [ord::get_db_block]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecn_slice"} {
        set pin [$inst findITerm clk_core]
        $pin disconnect
        lappend slice_pins $pin
    }
}

# SRAM CLOCK PINS
# Given the SRAMs, the tree builder built them a tree of their own and put eight delay buffers
# (1.0 ns at the slow corner) in front of every register to balance it (run top-4), which the
# slices then had to match. The SRAMs leave its sinks too and hang on the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros(ecn_switch)} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_core"} {
                $iterm disconnect
                lappend sram_pins $iterm
            }
        }
    }
}
if {[llength $sram_pins] != 2} {
    error "expected the clock pins of two SRAMs on clk_core, found [llength $sram_pins]"
}

# REGISTER TREE
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $top_cts_buffer_distance_um \
    -apply_ndr none \
    -repair_clock_nets
detailed_placement -max_displacement {1200 1200}

# Each SRAM joins the output of the nearest leaf buffer of the ungated register tree; the SRAM
# clock step below then moves it higher up that branch.
foreach pin $sram_pins {
    lassign [iterm_center $pin] x y
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_leaf_\d+_clk_core(_regs)?$} [$inst getName]]} {
            continue
        }
        lassign [inst_center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of the register tree for [[$pin getInst] getName]"
    }
    $pin connect [[$best findITerm X] getNet]
    puts "clock of [[$pin getInst] getName] taken from leaf [$best getName]"
}

# SLICE CLOCK PATHS
# The register tree hangs off a tap buffer at the port, and each slice off a path of trunk buffers
# from the port to its clock pin.
set port_net [$block findNet clk_core]
set tree_roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_point [clock_driver_point $port_net]
set register_tap_net [clock_buffer clock_tap_registers $clock_tap_buffer $port_net $port_point]
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $register_tap_net
}
set taps [list [$block findInst clock_tap_registers]]
foreach pin $slice_pins {
    set slice [[$pin getInst] getName]
    set point [iterm_center $pin]
    set net [clock_path clock_path_$slice $port_net [list [list [lindex $point 0] [lindex $port_point 1]] $point] clock_tap_$slice]
    $pin connect $net
    lappend taps [$block findInst clock_tap_$slice]
}
detailed_placement -max_displacement {1200 1200}

# SLICE BALANCE
# Each slice's registers must meet the top's at every corner, so the slice's clock pin is due at the
# top registers' mean arrival less the slice's own latency, which its view states as the range of
# its clock tree paths. Whichever side is early gets buf_4 delay buffers in front of its tap.
proc view_latency {corner} {
    set handle [open build/ecn_slice/ecn_slice_$corner.lib]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $values] != 4} {
        error "build/ecn_slice/ecn_slice_$corner.lib states no clock tree path range"
    }
    return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}
set slice_latency [dict create]
foreach corner $::loaded_corners {
    dict set slice_latency $corner [view_latency $corner]
}
puts "slice latency from its views: [arrival_text $slice_latency]"

set stage [dict create slow 0.125 typical 0.08 fast 0.055]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set means [tap_arrivals $taps]
    set registers [dict get $means clock_tap_registers]
    puts "clock round $round: registers [arrival_text $registers]"

    # The slowest slice sets how far the registers must be delayed first.
    set register_need 0
    foreach tap [lrange $taps 1 end] {
        dict for {corner mean} [dict get $means [$tap getName]] {
            set late [expr {$mean + [dict get $slice_latency $corner] - [dict get $registers $corner]}]
            set register_need [expr {max($register_need, int(ceil($late / [dict get $stage $corner])))}]
        }
    }
    set register_chain [llength [tap_delays [lindex $taps 0]]]
    if {$register_need > 0} {
        set_tap_delay [lindex $taps 0] [expr {$register_chain + $register_need}]
        detailed_placement -max_displacement {1200 1200}
        continue
    }

    set changed 0
    foreach tap [lrange $taps 1 end] {
        set name [$tap getName]
        set chain [llength [tap_delays $tap]]
        set best $chain
        set best_error ""
        for {set count 0} {$count <= $clock_delay_limit} {incr count} {
            set error 0.0
            dict for {corner mean} [dict get $means $name] {
                set due [expr {[dict get $registers $corner] - [dict get $slice_latency $corner]}]
                set shifted [expr {$mean + ($count - $chain) * [dict get $stage $corner]}]
                set error [expr {max($error, abs($due - $shifted))}]
            }
            if {$best_error eq "" || $error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        puts [format "clock tap %-22s %s, %d delay buffers, %d wanted, %.3f ns off" $name [arrival_text [dict get $means $name]] $chain $best $best_error]
        if {$best != $chain} {
            set_tap_delay $tap $best
            set changed 1
        }
    }
    detailed_placement -max_displacement {1200 1200}
    if {!$changed} {
        break
    }
}

# SRAM CLOCKS
# The link SRAM's read data feeds the queue manager's answer in the same cycle. The tree builder
# clocked both SRAMs about 0.3 ns after the registers (-0.85 ns on that path). Each takes its clock
# from higher up its branch instead, ahead of the registers by the lead given, which its address
# paths can spare.
source flow/common/macro_clocks.tcl
estimate_parasitics -placement
clock_macros_ahead $macros(ecn_switch) $top_sram_clock_lead_ns clock_tap_*
detailed_placement -max_displacement {1200 1200}

# CLOCK FANOUT
# The tree builder gave the first buffer of each crossbar clock gate's branch 16 loads (40 nets,
# run top-5), and the library allows 8 on clocks too. Such a buffer gets copies beside it, driven
# by its own input, each taking up to 8 of its loads in order along x, so that no level is added.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] has [llength $loads] loads and its driver [$inst getName] is no buffer"
        }
        set loads [lsort -integer -index 0 [lmap iterm $loads {list [lindex [iterm_center $iterm] 0] $iterm}]]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name [$inst getName]_split$group
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$clone findITerm A] connect [$input getNet]
            [$clone findITerm X] connect $output
            set xs {}
            set ys {}
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [iterm_center $iterm] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $output
            }
            $clone setLocation [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + [lindex [inst_center $inst] 0]) / 2}] \
                [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [lindex [inst_center $inst] 1]) / 2}]
            $clone setPlacementStatus PLACED
            incr split
        }
    }
    puts "clock buffers copied for fanout over $limit: $split"
}
split_clock_fanout 8
detailed_placement -max_displacement {1200 1200}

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
