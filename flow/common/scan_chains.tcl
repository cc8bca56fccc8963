# Stitches the given scan flops into one chain for each scan input, by location. The flops are split
# into strips from west to east, one a chain, and each chain runs south down the west half of its strip
# and back north up the east half, so that both of its ends lie near the scan pins on the north edge.
# Each scan output leaves through an AND gate with the test mode, because the interface holds the scan
# outputs low in functional mode, and then through a buffer of its own, which buffer_ports leaves out
# while case analysis holds the output constant.
proc stitch_scan_chains {flops enable_port mode_port in_ports out_ports band_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_um * $dbu)}]

    set placed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set chains [llength $in_ports]
    set per_chain [expr {int(ceil([llength $placed] / double($chains)))}]

    set enable [[$block findBTerm $enable_port] getNet]
    foreach entry $placed {
        [[lindex $entry 0] findITerm SCE] connect $enable
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
            set rows [dict create]
            foreach entry $part {
                dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set eastward 1
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {!$eastward} {
                    set row [lreverse $row]
                }
                lappend order {*}$row
                set eastward [expr {!$eastward}]
            }
        }

        # Scan input to the first flop, each flop to the next, and the last flop to the scan output.
        set in_term [$block findBTerm [lindex $in_ports $chain]]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_term getName]]
            $in_term connect $previous
        }
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_q]
            }
            set previous [$output getNet]
        }

        # The RTL ties the scan output low, and synthesis may buffer the tie. The tie, its buffer and
        # their nets are replaced by the chain's last flop.
        set out_term [$block findBTerm [lindex $out_ports $chain]]
        set tied [$out_term getNet]
        if {$tied ne "NULL"} {
            $out_term disconnect
            remove_tie_driver $tied
        }
        regexp {\[(\d+)\]} [$out_term getName] -> bit
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$bit]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$block findBTerm $mode_port] getNet]
        set gated [odb::dbNet_create $block scan_out_gated_$bit]
        [$gate findITerm X] connect $gated
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$bit]
        [$buffer findITerm A] connect $gated
        set out_net [odb::dbNet_create $block [$out_term getName]]
        [$buffer findITerm X] connect $out_net
        $out_term connect $out_net
        set pin [lindex [$out_term getBPins] 0]
        set pin_box [$pin getBBox]
        foreach cell [list $gate $buffer] {
            $cell setLocation [$pin_box xMin] [$pin_box yMin]
            $cell setPlacementStatus PLACED
        }
        puts "scan chain $chain: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    }
}

# Removes a net that only a tie cell drives, with the tie, or with the buffer between them.
proc remove_tie_driver {net} {
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *tie* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[$driver findITerm A] ne "NULL" && [$driver findITerm X] ne "NULL" && [llength [$driver getITerms]] <= 4} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                remove_tie_driver $input
            }
        } else {
            error "scan output net [$net getName] is driven by $master [$driver getName], not by a tie"
        }
    }
    odb::dbNet_destroy $net
}
