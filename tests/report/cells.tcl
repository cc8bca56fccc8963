source flow/settings.tcl
source flow/common/libraries.tcl
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
set build build/$level
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$stage.odb"}]

foreach file [list $database $build/1_synth.v] {
    if {![file exists $file]} {
        error "cells: missing $file"
    }
}

# Power is reported at the typical corner, where sign-off's power check reads it.
read_libraries $level typical
read_db $database
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set block [ord::get_db_block]

# SYNTHESIS NETLIST
# Instance names as the database holds them, without Verilog's escapes and the database's
# backslashes before brackets.
proc plain {name} {
    return [string map {\\ ""} $name]
}

set handle [open $build/1_synth.v]
set synthesized [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
        dict set synthesized [plain $name] $master
    }
}
close $handle
if {![dict size $synthesized]} {
    error "cells: no instance read from $build/1_synth.v"
}

# Yosys' own count of the same netlist, as a check on the parse above
set logged ""
if {[file exists $build/reports/1_synth_stat.txt]} {
    set handle [open $build/reports/1_synth_stat.txt]
    regexp -line {^\s*([0-9]+)\s+\S+\s+cells$} [read $handle] -> logged
    close $handle
}
if {$logged ne "" && $logged != [dict size $synthesized]} {
    error "cells: [dict size $synthesized] instances read from $build/1_synth.v, synthesis reported $logged"
}

# CLOCK NETWORK
# Every net reached from a clock port through buffers, inverters and clock gates, and the cells that
# drive them. A buffer or inverter on a clock net whose output drives nothing is a load cell of the
# tree builder.
proc buffer_or_inverter {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
}

set clock_nets [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
}
if {![llength $queue]} {
    error "cells: no clock port found"
}
set clock_cells [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!([buffer_or_inverter $master] && $pin eq "A") && !([string match *lgcp* $master] && $pin eq "CLK")} {
            continue
        }
        set output [$inst getFirstOutput]
        set loads 0
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
            lappend queue [$output getNet]
        }
        dict set clock_cells [$inst getName] $loads
    }
}

# CLASSES
set labels {
    logic "logic from synthesis"
    scan "scan replacement flops"
    resized "resized synthesis cells"
    chain "scan chain output gates and buffers"
    gate "clock gates"
    tree "clock tree buffers and inverters"
    balance "clock balancing chains"
    dummy "clock tree load cells"
    repair "repair and ECO buffers"
    hold "hold buffers"
    tie "tie cells"
    antenna "antenna diodes"
    filler "fillers"
    tap "taps"
    sram "SRAMs"
    block "hardened blocks"
    other "other"
}
set count [dict map {key label} $labels {expr 0}]
set area [dict map {key label} $labels {expr 0.0}]
set repair_names [dict create]
set other_masters [dict create]
set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]
set from_synthesis [dict create]

foreach inst [$block getInsts] {
    set name [$inst getName]
    set key [plain $name]
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    set class other
    if {[$master isBlock]} {
        set class [expr {$cell in $hardened($level) ? "block" : "sram"}]
    } elseif {$type eq "CORE_SPACER"} {
        set class filler
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {$type eq "CORE_ANTENNACELL" || $cell eq $antenna_diode} {
        set class antenna
    } elseif {$cell in $tie_cells} {
        set class tie
    } elseif {[string match *lgcp* $cell]} {
        set class gate
    } elseif {[dict exists $clock_cells $name]} {
        if {[regexp {_delay[0-9]+$} $name]} {
            set class balance
        } elseif {[dict get $clock_cells $name] == 0} {
            set class dummy
        } else {
            set class tree
        }
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
    } elseif {[dict exists $synthesized $key]} {
        set before [dict get $synthesized $key]
        if {$before eq $cell} {
            set class logic
        } elseif {[$master findMTerm SCD] ne "NULL" && [string match sg13g2_df* $before]} {
            set class scan
        } else {
            set class resized
        }
    } elseif {[regexp {^scan_out_(gate|buffer)_[0-9]+$} $name]} {
        set class chain
    } elseif {[buffer_or_inverter $cell]} {
        set class repair
        dict incr repair_names [regsub -all {[0-9]+} $name #]
    }
    if {$class eq "other"} {
        dict incr other_masters $cell
    }
    if {[dict exists $synthesized $key]} {
        dict incr from_synthesis $class
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELL TABLE
file mkdir $build/reports
set report [open $build/reports/${stage}_cells.txt w]
proc out {text} {
    puts $text
    puts $::report $text
}

set total [llength [$block getInsts]]
out "cells of $level in $database"
out [format "%-38s %8s %12s" class cells "area um2"]
foreach {key label} $labels {
    if {[dict get $count $key] == 0 && $key ni {logic other}} {
        continue
    }
    out [format "%-38s %8d %12.1f" $label [dict get $count $key] [dict get $area $key]]
    if {$key eq "repair"} {
        foreach {pattern number} [lsort -integer -decreasing -stride 2 -index 1 $repair_names] {
            out [format "  %-36s %8d" $pattern $number]
        }
    }
}
out [format "%-38s %8d %12.1f" total $total [tcl::mathop::+ {*}[dict values $area]]]
if {[dict get $count other]} {
    out "other masters: [join [lmap {cell number} [lsort -stride 2 $other_masters] {string cat "$cell $number"}] {, }]"
}
set counted [tcl::mathop::+ {*}[dict values $count]]
if {$counted != $total} {
    error "cells: $counted instances counted in classes, the database holds $total"
}

# SYNTHESIS COMPARISON
out ""
out "synthesis netlist $build/1_synth.v: [dict size $synthesized] cells[expr {$logged ne "" ? ", as its log reports" : ""}]"
set kept [tcl::mathop::+ {*}[dict values $from_synthesis]]
out "  in the database under their own names: $kept ([join [lmap {key number} $from_synthesis {string cat "[dict get $labels $key] $number"}] {, }])"
out "  removed by the flow: [expr {[dict size $synthesized] - $kept}]"

# CLOCK POWER
# Parasitics are the final extraction where make spef has written it, else the placement estimate.
out ""
set spef $build/${stage}_typical.spef
if {[file exists $spef]} {
    read_spef $spef
    out "parasitics: $spef"
} else {
    source flow/common/layers.tcl
    estimate_parasitics -placement
    out "parasitics: estimated from placement, since $spef is missing"
}

# The activity is the sustained workload's where a file of it is given, else report_power's default.
# ACTIVITY is a VCD or SAIF file, with ACTIVITY_SCOPE for the instance that the level stands at, or
# the activity.tcl that sign-off's power check writes from the workload on the final netlist.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    set activity $::env(ACTIVITY)
    if {![file exists $activity]} {
        error "cells: missing activity file $activity"
    }
    set scope {}
    if {[info exists ::env(ACTIVITY_SCOPE)] && $::env(ACTIVITY_SCOPE) ne ""} {
        set scope [list -scope $::env(ACTIVITY_SCOPE)]
    }
    switch -glob $activity {
        *.saif {
            read_saif {*}$scope $activity
        }
        *.vcd {
            read_vcd {*}$scope $activity
        }
        *.tcl {
            namespace eval ::so {}
            source $activity
        }
        default {
            error "cells: $activity is neither VCD, SAIF nor sign-off's activity.tcl"
        }
    }
    out "activity: $activity"
    sta::redirect_string_begin
    report_activity_annotation
    out [string trimright [sta::redirect_string_end]]
} else {
    out "activity: report_power's default (no ACTIVITY file given), not the workload's"
}

if {[dict get $count block]} {
    out "note: the hardened blocks' Liberty views carry no power, so the groups hold the level's own cells and SRAMs"
}

# design_power gives internal, switching, leakage and total power of each group in the order total,
# sequential, combinational, clock, macro and pad.
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    error "cells: design_power gave [llength $figures] figures, 24 expected"
}
set groups {total sequential combinational clock macro pad}
set total_watts [lindex $figures 3]
out [format "%-14s %10s %8s" group mW share]
foreach group $groups watts [lmap index {3 7 11 15 19 23} {lindex $figures $index}] {
    out [format "%-14s %10.3f %7.1f%%" $group [expr {$watts * 1e3}] [expr {100.0 * $watts / $total_watts}]]
}
close $report
