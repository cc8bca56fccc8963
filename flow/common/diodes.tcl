# ANTENNA DIODES AT MACRO AND PORT EDGES
# The router's antenna checker reads a macro's pins from its LEF, which gives no gate or metal area
# for the SRAMs or for the slice's abstract. A net into such a pin can therefore break the kit's ratio
# in the GDS, where the gate and the wire inside the macro are counted, while check_antennas passes.
# The kit counts a diode (or a driver's diffusion) only from the metal layer that first joins it to
# the gate, so the diode must stand beside the gate or pin that it guards, where the router joins it
# on the lowest layers. These procedures put an sg13g2_antennanp there before global routing; the
# caller then runs global_connect and detailed_placement.

proc diode_at {block master net x y name} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

proc signal_net {object} {
    set net [$object getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

# A point moved inside the core area, for a pin on the die's edge.
proc inside_core {block x y} {
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
    return [list $x $y]
}

# Each input port of the level: a diode beside its pin, and one beside each standard cell that the
# port drives. At the top the port's wire continues outside the partition, where no check of the
# partition sees it. Returns the number of diodes.
proc add_port_input_diodes {block master prefix} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [signal_net $bterm]
        if {$net eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
        lassign [inside_core $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
        diode_at $block $master $net $x $y ${prefix}_$count
        incr count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
                || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lassign [$inst getLocation] x y
            diode_at $block $master $net $x $y ${prefix}_$count
            incr count
        }
    }
    return $count
}

# Each signal input of each macro whose master is in the list: a diode beside the pin, just outside
# the macro's edge that the pin lies on. The SRAM's own wire behind a pin takes up to 41% of the
# ratio, which its LEF does not give.
proc add_macro_input_diodes {block master macro_names prefix} {
    set count 0
    set height [$master getHeight]
    set width [$master getWidth]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_names} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set net [signal_net $iterm]
            if {$net eq "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list \
                [expr {[$box yMin] - [$outline yMin]}] bottom \
                [expr {[$outline yMax] - [$box yMax]}] top \
                [expr {[$box xMin] - [$outline xMin]}] left \
                [expr {[$outline xMax] - [$box xMax]}] right]
            set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
            switch $side {
                bottom {set y [expr {[$outline yMin] - $height}]}
                top {set y [$outline yMax]}
                left {set x [expr {[$outline xMin] - $width}]}
                right {set x [$outline xMax]}
            }
            lassign [inside_core $block $x $y] x y
            diode_at $block $master $net $x $y ${prefix}_$count
            incr count
        }
    }
    return $count
}
