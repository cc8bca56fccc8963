# SLICE OUTPUT BUFFERS IN THE ECO
# The slice's output budgets assume a load of 20 fF (flow/sdc/ecn_slice_func.sdc), and the slice's view
# slows its outputs with the load that the top hangs on them. The round's setup repair only sizes
# cells and cannot mend a slice's own driver: run release-3's first round on its routed top found
# u_slice0/xreq_bank[1] driving 191 fF and ten loads with 1.20 ns of slew, 5.45 ns after the clock
# edge at the slice pin, on the worst clock gate check (-0.431 ns on the routed top's extraction),
# and u_slice0/bret_dst[1] driving 150 fF with 0.94 ns of slew on the worst return path (-0.440 ns).
# Each slice output whose slew at the slow corner exceeds the bound (about three times its slew at
# 20 fF) and whose setup slack is under the round's margin gets a buffer at its pin, which takes over
# its net, so that the slice's driver sees only the short net into the buffer. On that extraction a
# buf_8 at xreq_bank[1] took its path from -0.431 to +0.505 ns, before the new nets' wires. It runs
# ahead of the round's repairs, which then see it. The new cells are legalized and routed with the
# round's other changes (flow/common/eco.tcl), and the net that it takes over keeps its extracted
# wire as a load until then.
set eco_pin_slew_ns 0.4
set eco_pin_buffer sg13g2_buf_8

proc buffer_slice_outputs {block round margin_ns slew_ns master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set chosen {}
    foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] {
        if {[get_property $pin slew_max] <= $slew_ns || [get_property $pin slack_max] >= $margin_ns} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend chosen [list $iterm [get_full_name $pin] [get_property $pin slew_max] [get_property $pin slack_max]]
    }
    set index 0
    foreach item $chosen {
        lassign $item iterm name slew slack
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set loads [extracted_wire_loads [$net getName]]
        set buffer [odb::dbInst_create $block $master ${round}_pin_$index]
        set inner [odb::dbNet_create $block ${round}_pin_${index}_in]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        keep_wire_loads [$net getName] $loads
        puts [format "eco: slice output %s (slew %.3f ns, slack %.3f ns) gets %s" $name $slew $slack [$buffer getName]]
        incr index
    }
    return $index
}

puts "eco: [buffer_slice_outputs $block $round_name $eco_setup_margin_ns $eco_pin_slew_ns $eco_pin_buffer] slice outputs get a buffer"
