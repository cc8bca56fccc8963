source flow/settings.tcl
source flow/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set part $::env(HANDOFF_PART)
set handoff $::env(HANDOFF_DIR)
set report [open $::env(HANDOFF_REPORT) w]
set corners {slow typical fast}

proc say {text} {
    puts $::report "$::level $::part: $text"
    flush $::report
    puts "$::level $::part: $text"
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# KIT AND BLOCKS
# The kit's views and those of the blocks inside the level, the latter from the hand-off.
proc read_kit {liberty_corners} {
    global tech_lef cell_lef cell_lib sram_dir sram_corner macros hardened level handoff
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros($level) {
        read_lef $sram_dir/lef/$macro.lef
    }
    foreach block $hardened($level) {
        read_lef $handoff/$block/$block.lef
    }
    if {[llength $liberty_corners] > 1} {
        define_corners {*}$liberty_corners
    }
    foreach corner $liberty_corners {
        set option [expr {[llength $liberty_corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $cell_lib($corner)
        foreach macro $macros($level) {
            read_liberty {*}$option $sram_dir/lib/${macro}_$sram_corner($corner).lib
        }
        foreach block $hardened($level) {
            read_liberty {*}$option $handoff/$block/${block}_$corner.lib
        }
    }
}

# Every instance must have its LEF master and a Liberty cell. link_design stops on a missing master.
proc check_instances {netlist} {
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    set without {}
    foreach cell [get_cells *] {
        if {[$cell liberty_cell] eq "NULL"} {
            lappend without [get_full_name $cell]
        }
    }
    say "$netlist linked, $count instances, [llength $without] without a Liberty cell"
    if {[llength $without]} {
        error "instances without a Liberty cell: [lrange $without 0 9]"
    }
    if {$count == 0} {
        error "$netlist holds no instance"
    }
}

# NETLIST, PARASITICS AND FUNCTIONAL CONSTRAINTS
if {$part eq "netlist"} {
    read_kit $corners
    read_verilog $handoff/$level/$level.v
    link_design $level
    check_instances $handoff/$level/$level.v

    set ports [open $::env(HANDOFF_PORTS) w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
            puts $ports [$bterm getName]
        }
    }
    close $ports

    read_sdc $handoff/$level/${level}_func.sdc
    say "$handoff/$level/${level}_func.sdc read, [llength [all_clocks]] clocks"
    foreach corner $corners {
        read_spef -corner $corner $handoff/$level/${level}_$corner.spef
        say "$handoff/$level/${level}_$corner.spef read"
    }
    foreach corner $corners {
        say [format "func %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    exit
}

# NETLIST WITH SUPPLY PINS AND SHIFT CONSTRAINTS
# The timer knows no supply pins of its cells and drops their connections when it links, with a
# warning for each. Those connections are counted in the netlist's text instead, against the supply
# pins of every instance's LEF master.
if {$part eq "supply"} {
    read_kit slow
    suppress_message STA 201
    set netlist $handoff/$level/${level}_pg.v
    read_verilog $netlist
    link_design $level
    check_instances $netlist

    set supply_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                incr supply_pins
            }
        }
    }
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set connected [regexp -all {\(\s*(VDD|VSS)\s*\)} $text]
    say "$connected connections to VDD and VSS, for $supply_pins supply pins of the instances"
    if {$connected != $supply_pins} {
        error "$netlist connects $connected supply pins, not $supply_pins"
    }

    read_sdc $handoff/$level/${level}_shift.sdc
    say "$handoff/$level/${level}_shift.sdc read, [llength [all_clocks]] clocks"
    exit
}

# THE LEVEL AS A BLOCK
# The level's own LEF and Liberty are read as the chip reads them, with one instance of the block in a
# netlist of its own. Their pins must be the ports of the level's netlist.
if {$part eq "views"} {
    read_kit $corners
    read_lef $handoff/$level/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "$handoff/$level/$level.lef defines no macro $level"
    }
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    say "$handoff/$level/$level.lef: macro $level of [um [$master getWidth]] x [um [$master getHeight]] um,\
        [llength $lef_pins] signal pins, supply pins [lsort $supply_pins]"

    # Share of the bounding box that each layer obstructs, which is 75% on every layer of an L.
    set obstructed [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $obstructed $layer]} {
            dict set obstructed $layer 0.0
        }
        dict set obstructed $layer [expr {[dict get $obstructed $layer] + double([$box getDX]) * [$box getDY]}]
    }
    set whole [expr {double([$master getWidth]) * [$master getHeight]}]
    say "obstructed share of the bounding box by layer:\
        [join [lmap {layer area} $obstructed {format "%s %.1f%%" $layer [expr {100.0 * $area / $whole}]}] {, }]"

    foreach corner $corners {
        set file $handoff/$level/${level}_$corner.lib
        read_liberty -corner $corner $file
        set library [sta::find_liberty ${level}_$corner]
        if {$library eq "NULL" || [$library find_liberty_cell $level] eq "NULL"} {
            error "$file holds no cell $level in a library ${level}_$corner"
        }

        # Clock insertion as the view states it: the range of the clock tree paths of each clock pin,
        # for a rising clock.
        set handle [open $file]
        set text [read $handle]
        close $handle
        set start 0
        while {[regexp -start $start -indices {pin\("?(\w+)"?\)\s*\{\s*direction : input;\s*clock : true;} $text found name]} {
            set pin [string range $text {*}$name]
            set start [lindex $found 1]
            set end [string first "pin(" $text $start]
            set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
            set range {}
            set fall {}
            foreach type {min max} {
                set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);?\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
                if {[regexp $pattern $body -> rise_value fall_value]} {
                    lappend range $rise_value
                    lappend fall $fall_value
                }
            }
            if {[llength $range] != 2} {
                error "$file states no clock tree path range for $pin"
            }
            # A range whose minimum lies above its maximum, for the rising or the falling clock,
            # gives the chip no insertion delay to balance against.
            foreach edge {rise fall} values [list $range $fall] {
                if {[lindex $values 0] > [lindex $values 1]} {
                    error "$file: clock pin $pin, clock tree path ($edge) from [lindex $values 0] to [lindex $values 1] ns, its minimum above its maximum"
                }
            }
            say "$file: clock pin $pin, clock tree path [join $range { to }] ns"
        }
    }

    set handle [open $::env(HANDOFF_WRAPPER) w]
    puts $handle "module handoff_wrapper ();\n  $level u_block ();\nendmodule"
    close $handle
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design handoff_wrapper
    check_instances $::env(HANDOFF_WRAPPER)

    # The pins of each view, bit by bit, against the signal ports of the level's netlist. A Liberty
    # cell also lists each bus by its name and the supply pins of the LEF.
    set handle [open $::env(HANDOFF_PORTS)]
    set netlist_ports [split [string trim [read $handle]] \n]
    close $handle
    set views [list LEF $lef_pins]
    foreach corner $corners {
        set names [lmap port [get_lib_pins ${level}_$corner/$level/*] {get_full_name $port}]
        set buses {}
        foreach name $names {
            if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
                lappend buses $bus
            }
        }
        lappend views "Liberty $corner" [lmap name $names {expr {$name in $buses || $name in $supply_pins ? [continue] : $name}}]
    }
    foreach {name pins} $views {
        set missing [lmap port $netlist_ports {expr {$port in $pins ? [continue] : $port}}]
        set extra [lmap pin $pins {expr {$pin in $netlist_ports ? [continue] : $pin}}]
        if {[llength $missing] || [llength $extra]} {
            error "$name pins differ from the netlist's ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
        }
    }
    say "LEF and Liberty pins are the [llength $netlist_ports] signal ports of the netlist"
    exit
}

error "unknown part $part"
