source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch slow early
read_db $build/2_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc dbu {value} {
    return [ord::microns_to_dbu $value]
}
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach library [$db getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_master [$library findSite $site]
    }
}
set row_um [um [$site_master getHeight]]
set site_um [um [$site_master getWidth]]

# UNITS
# The synthesis unit map gives each submodule path its module type. A cell belongs to the shortest
# listed path that prefixes its name.
array set unit_type {}
set handle [open $build/1_synth.units]
while {[gets $handle line] >= 0} {
    lassign $line path type
    set unit_type([string map {[ \\[ ] \\]} $path]) $type
}
close $handle
set unit_paths [lsort -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
    [array names unit_type]]

proc unit_kind {type} {
    switch -glob -- $type {
        ecn_crossbar - ecn_xbar_* { return crossbar }
        ecn_queue_manager - ecn_qm_* { return queue }
        ecn_ring_* { return ring }
        ecn_ahb_* { return ahb }
        ecn_regs { return regs }
        ecn_rx_station - ecn_tx_station - ecn_station_* { return station }
        default { return "" }
    }
}

array set members {}
array set member_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach path $unit_paths {
        if {[string first "$path." $name] == 0} {
            set kind [unit_kind $unit_type($path)]
            if {$kind eq ""} {
                break
            }
            set key [expr {$kind eq "station" ? "station:$path" : $kind}]
            lappend members($key) $inst
            if {![info exists member_area($key)]} {
                set member_area($key) 0.0
            }
            set member_area($key) [expr {$member_area($key) + [master_area $master]}]
            break
        }
    }
}

# STATIONS
# A station that touches port p's pins serves port p at the south edge. One that touches only a
# slice's stream pins stands beside that slice's stream edge.
set slice_stream_fields {(valid|data|keep|last|user|credit|left|discard|whole)}

proc station_place {insts} {
    global slice_stream_fields
    set slice_side {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[regexp {^(rx|tx)(\d)_} [$bterm getName] -> direction port]} {
                    return [list pins $port]
                }
            }
            if {$slice_side ne ""} {
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {[[$owner getMaster] getName] eq "ecn_slice" &&
                    [regexp "^(rx|tx)(\\d)_$slice_stream_fields" [[$other getMTerm] getName] -> direction local]} {
                    set slice_side [list slice [$owner getName] $local]
                }
            }
        }
    }
    return $slice_side
}

# Receive and transmit stations of one place share one fence.
array set station_members {}
foreach key [lsort [array names members station:*]] {
    set where [station_place $members($key)]
    if {$where eq ""} {
        error "station [string range $key 8 end] touches no stream pin"
    }
    lappend station_members($where) {*}$members($key)
    if {![info exists member_area(station:$where)]} {
        set member_area(station:$where) 0.0
    }
    set member_area(station:$where) [expr {$member_area(station:$where) + $member_area($key)}]
}

# x range of one local port's stream pins on the slice master
set slice_master [$db findMaster ecn_slice]
proc stream_span {local} {
    global slice_master slice_stream_fields
    set xs {}
    foreach mterm [$slice_master getMTerms] {
        if {[regexp "^(rx|tx)${local}_$slice_stream_fields" [$mterm getName]]} {
            set box [$mterm getBBox]
            lappend xs [um [$box xMin]] [um [$box xMax]]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Stations of one local port take its half of the stream edge.
proc station_span {local} {
    global slice_master
    set half_w [expr {[um [$slice_master getWidth]] / 2.0}]
    return [list [expr {$local * $half_w}] [expr {($local + 1) * $half_w}]]
}

# OUTLINE
# The bounding box is a square of side S with its northeast quarter notched. Its bottom half holds
# the south strip, the bottom row of slices and the crossbar band, and it must be as wide as the
# bottom row with one channel to spare east of slice 3. The south strip is as high as the fullest
# station under a stream edge needs.
set slice_w [um [$slice_master getWidth]]
set slice_h [um [$slice_master getHeight]]
set strip_h $top_south_strip_um
foreach where [array names station_members {pins *}] {
    set port [lindex $where 1]
    if {$port >= 2} {
        lassign [station_span [expr {$port % 2}]] x0 x1
        set needed [expr {$member_area(station:$where) / $top_unit_density / ($x1 - $x0)}]
        set strip_h [expr {max($strip_h, $needed + $top_slice_halo_um)}]
    }
}
set bottom_y_needed [snap_up [expr {$top_core_margin_um + $strip_h}] $row_um]
set half_needed [snap_up [expr {$bottom_y_needed + $slice_h + $top_band_um}] $row_um]
set row_across [expr {$top_west_margin_um + 3 * $slice_w + 2 * $top_slice_gap_um}]
set side_needed [expr {max(2 * $half_needed, [snap_up [expr {$row_across + $top_slice_gap_um}] $row_um])}]
# The outline is the frozen one. The derived figures are kept as a check that everything still fits.
puts [format "outline: derived S %.2f um and bottom row at %.2f um, frozen %.2f and %.2f um" \
    $side_needed $bottom_y_needed $top_side_um $top_bottom_y_um]
if {$side_needed > $top_side_um + 1e-6 || $bottom_y_needed > $top_bottom_y_um + 1e-6} {
    error "the derived outline exceeds the frozen one"
}
set bottom_y $top_bottom_y_um
set side $top_side_um
set half [expr {$side / 2.0}]
if {$half - $bottom_y - $slice_h < $top_band_um - 1e-6} {
    error [format "the frozen outline leaves a band of %.2f um, less than %.2f um" [expr {$half - $bottom_y - $slice_h}] $top_band_um]
}
puts [format "outline: slice %.2f x %.2f um, south strip %.2f um, bottom row %.2f um across" \
    $slice_w $slice_h $strip_h $row_across]
puts [format "outline: S = 2 x (%.2f + %.2f + %.2f) = %.2f um, L of %.3f mm2" \
    $bottom_y $slice_h [expr {$half - $bottom_y - $slice_h}] $side [expr {0.75 * $side * $side / 1e6}]]

set m $top_core_margin_um
set die [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set core [list $m $m [expr {$side - $m}] $m [expr {$side - $m}] [expr {$half - $m}] \
    [expr {$half - $m}] [expr {$half - $m}] [expr {$half - $m}] [expr {$side - $m}] $m [expr {$side - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site

# The platform's tracks miss the cells' grid on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH
# The die is a polygon, and its rows stop at the notch. The floorplan also covers the notch with a
# placement blockage of its own, which the global placer would count into the fixed area of every
# fence. That blockage is removed, since without rows no cell can land there anyway. The notch
# stays blocked on every routing layer, because the router and the grid work in the bounding box.
set notch [list [dbu $half] [dbu $half] [dbu $side] [dbu $side]]
foreach blockage [$block getBlockages] {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# SLICES
# Slices 1 to 3 stand in R0 on the south strip with their port edge north. Slice 0 is mirrored (MX)
# in the northwest quadrant, so that its port edge faces the same crossbar band. The channel is
# rounded down to whole sites, so that it never exceeds its limit.
set slice0_x [snap $top_west_margin_um $site_um]
set slice0_y [snap_up [expr {$half + $top_slice0_lift_um}] $row_um]
set channel [expr {floor($top_slice_gap_um / $site_um + 1e-6) * $site_um}]
set slice_place {}
for {set s 1} {$s <= 3} {incr s} {
    lappend slice_place u_slice$s [expr {$slice0_x + ($s - 1) * ($slice_w + $channel)}] $bottom_y R0
}
lappend slice_place u_slice0 $slice0_x $slice0_y MX
foreach {name x y orient} $slice_place {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Top signals must not cross a slice. Its abstract leaves its side margins open on Metal1 to
# Metal5, so those layers are blocked over the whole slice but for the strips at its pin edges.
set signal_levels [[[$db getTech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecn_slice"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $signal_levels} {
            odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + [dbu 2.0]}] \
                [$box xMax] [expr {[$box yMax] - [dbu 2.0]}]
        }
    }
}

set band_y0 [expr {$bottom_y + $slice_h}]
set column_x0 [expr {$slice0_x + $slice_w + $top_slice_halo_um}]
set column_x1 [expr {$half - $top_core_margin_um}]
set column_w [expr {$column_x1 - $column_x0}]

# FENCES
proc region_height {key width} {
    global member_area top_unit_density row_um
    if {![info exists member_area($key)]} {
        return 0.0
    }
    return [snap_up [expr {max($member_area($key) / $top_unit_density / $width, 5 * $row_um)}] $row_um]
}

proc fence {name boxes insts} {
    global block
    if {[llength $insts] == 0} {
        return
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
            continue
        }
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    puts [format "fence %-20s %6d cells, %5.1f%% full, %s" $name [llength $insts] \
        [expr {100.0 * $area / $room}] [lmap box $boxes {lmap v $box {format %.1f $v}}]]
}

# TOP BLOCK
# The crossbar holds the band east of slice 0, which passes the inner corner and runs under the
# notch along the port edges of the bottom row, and the foot of the column east of slice 0 up to
# slice 0's port edge. If it needs more, it takes more of the column. Above it the queue manager lies between its two SRAMs, whose pin edges face it,
# then the core registers and the AHB-Lite slave beside their pins on the notch. The ring manager
# lies in the band under slice 0, next to its port edge.
set band_h [expr {$half - $band_y0 - $top_slice_halo_um}]
set xbar_w [expr {$side - $top_core_margin_um - $column_x0}]
set xbar_needed [expr {[info exists member_area(crossbar)] ? $member_area(crossbar) / $top_unit_density : 0.0}]
set xbar_lifted [expr {$column_w * ($slice0_y - $half)}]
set xbar_foot [snap_up [expr {max(0.0, $xbar_needed - $xbar_w * $band_h - $xbar_lifted) / $column_w}] $row_um]
if {[info exists members(crossbar)]} {
    fence crossbar [list \
        [list $column_x0 [expr {$band_y0 + $top_slice_halo_um}] [expr {$column_x0 + $xbar_w}] $half] \
        [list $column_x0 $half $column_x1 [expr {$slice0_y + $xbar_foot}]]] $members(crossbar)
}

# The free list SRAM is mirrored so that its pins face up into the queue manager, and the
# descriptor SRAM above it keeps R0 with its pins facing down.
set link_master [$db findMaster RM_IHPSG13_1P_512x16_c2_bm_bist]
set desc_master [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set link_y [snap_up [expr {$slice0_y + $xbar_foot + $top_sram_halo_um}] $row_um]
set queue_y0 [expr {$link_y + [um [$link_master getHeight]] + $top_sram_pin_gap_um}]
set queue_y1 [expr {$queue_y0 + [region_height queue $column_w]}]
set desc_y [snap_up [expr {$queue_y1 + $top_sram_pin_gap_um}] $row_um]
set regs_y0 [expr {$desc_y + [um [$desc_master getHeight]] + $top_sram_halo_um}]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $link_master} {
        set y $link_y
        set orient MX
    } elseif {$master eq $desc_master} {
        set y $desc_y
        set orient R0
    } else {
        continue
    }
    set x [snap [expr {$column_x1 - $top_sram_halo_um - [um [$master getWidth]]}] $site_um]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

if {[info exists members(queue)]} {
    fence queue [list [list $column_x0 $queue_y0 $column_x1 $queue_y1]] $members(queue)
}

set regs_y1 [expr {$regs_y0 + [region_height regs $column_w]}]
set ahb_y1 [expr {$regs_y1 + [region_height ahb $column_w]}]
if {$ahb_y1 > $side - $top_core_margin_um} {
    error [format "the column east of slice 0 overflows: %.1f um needed, %.1f um there" $ahb_y1 $side]
}
if {[info exists members(regs)]} {
    fence regs [list [list $column_x0 $regs_y0 $column_x1 $regs_y1]] $members(regs)
}
if {[info exists members(ahb)]} {
    fence ahb [list [list $column_x0 $regs_y1 $column_x1 $ahb_y1]] $members(ahb)
}

set ring_w [expr {$slice_w / 2.0}]
set ring_x1 [expr {$slice0_x + $slice_w}]
set ring_y1 [expr {$slice0_y - $top_slice_halo_um}]
if {[info exists members(ring)]} {
    fence ring [list [list [expr {$ring_x1 - $ring_w}] [expr {$ring_y1 - [region_height ring $ring_w]}] \
        $ring_x1 $ring_y1]] $members(ring)
}

# Stations under the bottom row fill the south strip under their half of the stream edge. The first
# stations of ports 0 and 1 stand in the west margin, and their second stations north of slice 0.
set strip_y1 [expr {$bottom_y - $top_slice_halo_um}]
set margin_w [expr {($top_west_margin_um - $top_slice_halo_um - $top_core_margin_um) / 2.0}]
foreach where [lsort [array names station_members]] {
    set key station:$where
    if {[lindex $where 0] eq "pins"} {
        set port [lindex $where 1]
        set name station_port$port
        if {$port < 2} {
            set x0 [expr {$top_core_margin_um + $port * $margin_w}]
            set height [expr {max([region_height $key $margin_w], $strip_y1 - $top_core_margin_um)}]
            set box [list $x0 $top_core_margin_um [expr {$x0 + $margin_w}] [expr {$top_core_margin_um + $height}]]
        } else {
            set slice [$block findInst u_slice[expr {$port / 2}]]
            lassign [station_span [expr {$port % 2}]] x0 x1
            set x [um [lindex [$slice getLocation] 0]]
            set box [list [expr {$x + $x0}] $top_core_margin_um [expr {$x + $x1}] $strip_y1]
        }
    } else {
        lassign $where kind slice local
        set name station_${slice}_port$local
        set inst [$block findInst $slice]
        lassign [station_span $local] x0 x1
        set x [um [lindex [$inst getLocation] 0]]
        set y0 [expr {[um [[$inst getBBox] yMax]] + $top_slice_halo_um}]
        set height [expr {max([region_height $key [expr {$x1 - $x0}]], $top_north_strip_um - $top_slice_halo_um)}]
        set box [list [expr {$x + $x0}] $y0 [expr {$x + $x1}] [expr {$y0 + $height}]]
    }
    fence $name [list $box] $station_members($where)
}

# PINS
# Stream pins of port p lie on the south edge right under the stream pins of slice p/2, local port
# p%2. Ports 0 and 1 use the west margin. Pins alternate between two layers along each edge.
proc spread_pins {names edge from to} {
    global pin_layers_vertical pin_layers_horizontal half
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set vertical [lindex $pin_layers_vertical [expr {$index % [llength $pin_layers_vertical]}]]
        set horizontal [lindex $pin_layers_horizontal [expr {$index % [llength $pin_layers_horizontal]}]]
        switch -- $edge {
            south {
                place_pin -pin_name $name -layer $vertical -location [list [snap $along 0.48] 0.5] -pin_size {0.2 1.0}
            }
            west {
                place_pin -pin_name $name -layer $horizontal -location [list 0.5 [snap $along 0.42]] -pin_size {1.0 0.2}
            }
            notch_west {
                place_pin -pin_name $name -layer $horizontal -location [list [expr {$half - 0.5}] [snap $along 0.42]] -pin_size {1.0 0.2}
            }
            notch_south {
                place_pin -pin_name $name -layer $vertical -location [list [snap $along 0.48] [expr {$half - 0.5}]] -pin_size {0.2 1.0}
            }
        }
        incr index
    }
}

proc port_pins {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

for {set p 0} {$p < 8} {incr p} {
    set names [concat [port_pins "rx${p}_*"] [port_pins "tx${p}_*"]]
    if {$p < 2} {
        set from [expr {$top_core_margin_um + $p * $margin_w}]
        spread_pins $names south $from [expr {$from + $margin_w}]
    } else {
        lassign [stream_span [expr {$p % 2}]] x0 x1
        set x [um [lindex [[$block findInst u_slice[expr {$p / 2}]] getLocation] 0]]
        spread_pins $names south [expr {$x + $x0}] [expr {$x + $x1}]
    }
}

set ahb_names [port_pins "ahb_*"]
set ahb_pins_y1 [expr {min($side - $top_core_margin_um, max($ahb_y1, $regs_y1 + $top_pin_pitch_um * [llength $ahb_names]))}]
spread_pins $ahb_names notch_west $regs_y1 $ahb_pins_y1

set cpu_names [concat [port_pins "ring_status*"] [port_pins irq]]
spread_pins $cpu_names notch_south [expr {$half + $top_core_margin_um}] \
    [expr {$half + $top_core_margin_um + $top_pin_pitch_um * [llength $cpu_names]}]

# clk_core enters where the band meets the west edge. The other clock, reset and scan pins lie on
# the west edge along the band below it.
set band_mid [expr {($band_y0 + $slice0_y) / 2.0}]
set west_names [concat [port_pins "scan_in*"] [port_pins "scan_out*"] [port_pins "rst_*"] \
    [port_pins clk_fabric] [port_pins scan_en] [port_pins test_mode]]
spread_pins $west_names west [expr {$band_y0 + $top_slice_halo_um}] [expr {$band_mid - 5.0}]
spread_pins clk_core west $band_mid [expr {$band_mid + 1.0}]

# KEEP-OUTS
# Every macro gets a halo, and rows are cut under it, so no cell lands against a slice edge or in an
# SRAM's pin channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {[[$inst getMaster] getName] eq "ecn_slice" ? $top_slice_halo_um : $top_sram_halo_um}]
        odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    }
}
cut_rows -halo_width_x $top_slice_halo_um -halo_width_y $top_slice_halo_um

# REPORTS
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
        incr cells
    }
}
puts [format "floorplan: %d top cells, %.0f um2 in %.0f um2 of rows (%.1f%%)" \
    $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $build/3_floorplan.odb
