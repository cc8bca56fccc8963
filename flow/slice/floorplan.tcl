source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_slice slow
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The width is fixed by the top's bottom row, so the height follows from the area at the target
# utilization. The area counts the scan flops, one tie cell for each tied pin, as placement will
# make them, and an allowance for the buffers that repair adds.
set cell_area 0.0
set tie_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
    } elseif {[$master getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
                set tie_area [expr {$tie_area + $loads * $area}]
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set repair_area [expr {$slice_repair_growth * $cell_area}]

foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_master [$library findSite $site]
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set margin_x [expr {ceil($slice_core_margin_um / $site_width) * $site_width}]
set margin_y [expr {ceil($slice_core_margin_um / $row_height) * $row_height}]
set die_width $slice_width_um
set core_width [expr {$die_width - 2 * $margin_x}]
set placed_area [expr {$cell_area + $tie_area + $repair_area}]
set core_needed [expr {($placed_area + $macro_area) / $slice_utilization}]
set core_height_needed [expr {ceil($core_needed / $core_width / $row_height) * $row_height}]
set die_height_needed [expr {$core_height_needed + 2 * $margin_y}]
# The height is the frozen one. The derived height and utilization are kept as a check that the
# cells still fit.
set die_height $slice_height_um
set core_height [expr {$die_height - 2 * $margin_y}]
set expected_utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: derived die height %.2f um, frozen %.2f um" $die_height_needed $die_height]
if {$expected_utilization > $slice_utilization + $slice_utilization_tolerance + 1e-9} {
    error [format "the cells would fill %.1f%% of the frozen core, more than %.1f%% + %.1f" \
        [expr {100 * $expected_utilization}] [expr {100 * $slice_utilization}] [expr {100 * $slice_utilization_tolerance}]]
}
if {abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
    error [format "the frozen core height %.3f um is not a whole number of rows" $core_height]
}

puts "outline: cells [format %.0f $cell_area] um2 after scan replacement, ties [format %.0f $tie_area] um2, repair [format %.0f $repair_area] um2 ([expr {100 * $slice_repair_growth}]%)"
puts "outline: core area ([format %.0f $placed_area] + [format %.0f $macro_area] of macros) / $slice_utilization = [format %.0f $core_needed] um2"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "outline: utilization [format %.1f [expr {100 * $expected_utilization}]]% expected after placement"

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site $site

# TRACKS
# Metal1 to Metal5 use the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source flow/common/layers.tcl

# SRAM COLUMN
# The three SRAMs stand in one column against the west edge, mirrored so that their pins face the
# port edge, below a band along that edge for the crossbar and bank logic. Only gaps in Metal4
# between the SRAMs' supply pins pass over them, so every wire to a lower SRAM crosses the ones
# above it or takes the east strip.
# The table SRAM goes first, under the port band. Its write data and mask come from the table
# engine, which serves the management port on that edge, and its read data goes back to both.
# The two buffer SRAMs share the address and write data, so they need fewer wires from above.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set column {}
foreach unit {u_table u_buffer0 u_buffer1} {
    foreach inst $macro_insts {
        if {[string match "u_bank.$unit.*" [$inst getName]]} {
            lappend column $inst
        }
    }
}
if {[llength $column] != [llength $macro_insts]} {
    error "SRAM column: found [llength $column] of [llength $macro_insts] SRAMs under u_bank"
}
set top_edge [expr {$core_top - $slice_port_band_um}]
foreach inst $column {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set pin_edge [expr {floor(($top_edge - $slice_pin_edge_offset_um) / $gcell_um) * $gcell_um + $slice_pin_edge_offset_um}]
    set bottom [expr {round(($pin_edge - $height) * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $core_left $bottom] -orientation MX
    puts "macro: [$inst getName] at ([format %.2f $core_left], [format %.2f $bottom]) MX"
    set top_edge [expr {$bottom - $slice_sram_gap_um}]
}

# HALOS AND CHANNELS
# Rows stop short of each SRAM. The channels between them carry the SRAM pins' wires, so the global
# placer keeps its logic out by a soft blockage. The legalizer still places the cells that belong at
# the pins there, which a blockage with a density limit would refuse as well.
set halo [expr {round($slice_macro_halo_um * $dbu)}]
foreach inst $macro_insts {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $slice_macro_halo_um -halo_width_y $slice_macro_halo_um
for {set i 1} {$i < [llength $column]} {incr i} {
    set upper [[lindex $column [expr {$i - 1}]] getBBox]
    set lower [[lindex $column $i] getBBox]
    set channel [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $channel setSoft
}

# PINS
# Stream pins take the south edge, local port 0 west of port 1. Everything else takes the port edge,
# grouped by interface. The bank and management ports lie over the SRAM column, whose logic they
# feed. The configuration, queue and requester ports, whose logic serves the streams, lie to the east,
# nearest the strip that joins the two edges.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

set south_groups [list \
    [ports_matching {^rx0_(valid|data|keep|last|user|credit)}] \
    [ports_matching {^tx0_(valid|data|keep|last|user|credit|left|discard|whole)}] \
    [ports_matching {^rx1_(valid|data|keep|last|user|credit)}] \
    [ports_matching {^tx1_(valid|data|keep|last|user|credit|left|discard|whole)}]]
set south [concat {*}$south_groups]

set bank [ports_matching {^b(req|ret)_}]
set management [ports_matching {^mgmt_}]
set test [ports_matching {^(clk_core|rst_n|scan_|test_mode)}]
set queue [ports_matching {^q(req|rsp)_}]
set requester [ports_matching {^x(req|ret)_}]
set rest {}
foreach name [ports_matching {.}] {
    if {$name ni [concat $south $bank $management $test $queue $requester]} {
        lappend rest $name
    }
}
set north_groups [list $bank $management $test $rest $queue $requester]

proc edge_regions {edge groups length} {
    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set start 0.0
    foreach group $groups {
        set end [expr {$start + $length * [llength $group] / double($total)}]
        set_io_pin_constraint -region $edge:[format %.2f $start]-[format %.2f $end] -pin_names $group
        set start $end
    }
}
edge_regions bottom $south_groups $die_width
edge_regions top $north_groups $die_width
place_pins -ver_layers $pin_layers_vertical -hor_layers $pin_layers_horizontal -corner_avoidance $pin_corner_avoidance_um

# REPORT
report_design_area
write_db $build/3_floorplan.odb
