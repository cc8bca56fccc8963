# NETLIST READING
# Reads one flat module as written by OpenROAD. Escaped names lose their backslash and trailing space,
# so that a pin's net and a port bit are looked up under the same string.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string range $text 1 end]
    }
    return $text
}

proc split_bus {text} {
    set text [string trim $text]
    if {[string index $text 0] ne "\{"} {
        return [list [net_name $text]]
    }
    set names {}
    foreach part [split [string range $text 1 end-1] ","] {
        lappend names [net_name $part]
    }
    return $names
}

# Fills the caller's array named by var: module, ports (name direction msb lsb), and for each instance
# its type and a dict of pin bits to nets. A bus pin is split into pin[bit], MSB first.
proc read_netlist {path var} {
    upvar 1 $var netlist
    set handle [open $path]
    set text [read $handle]
    close $handle

    set netlist(module) ""
    set netlist(ports) {}
    set netlist(instances) {}
    foreach statement [split [string map [list ";\n" "\x01"] $text] "\x01"] {
        set statement [string trim $statement]
        if {$statement eq "" || [string match "endmodule*" $statement]} {
            continue
        }
        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            if {$netlist(module) ne ""} {
                error "$path holds more than one module ($netlist(module), $name)"
            }
            set netlist(module) $name
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction msb lsb name]} {
            lappend netlist(ports) [list [net_name $name] $direction $msb $lsb]
            continue
        }
        if {[regexp {^(wire|reg|supply0|supply1)\s} $statement]} {
            continue
        }

        # A plain assign is kept as a buffer, so that tracing passes through it.
        if {[string match "assign*" $statement]} {
            if {![regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s]+)$} $statement -> target source]} {
                error "$path: unparsed statement: [string range $statement 0 120]"
            }
            set name "assign [net_name $target]"
            set netlist(type,$name) assign
            set netlist(pins,$name) [dict create A [net_name $source] X [net_name $target]]
            lappend netlist(instances) $name
            continue
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> type name body]} {
            error "$path: unparsed statement: [string range $statement 0 120]"
        }
        set name [net_name $name]
        set pins [dict create]
        foreach {-> pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)} $body] {
            if {$value eq ""} {
                dict set pins $pin ""
                continue
            }
            set bits [split_bus $value]
            if {[llength $bits] == 1 && [string index $value 0] ne "\{"} {
                dict set pins $pin [lindex $bits 0]
                continue
            }
            set bit [llength $bits]
            foreach net $bits {
                incr bit -1
                dict set pins "$pin\[$bit\]" $net
            }
        }
        set netlist(type,$name) $type
        set netlist(pins,$name) $pins
        lappend netlist(instances) $name
    }
    if {$netlist(module) eq ""} {
        error "$path holds no module"
    }
}

# Port bits of one direction, as net names.
proc port_bits {var direction} {
    upvar 1 $var netlist
    set bits {}
    foreach port $netlist(ports) {
        lassign $port name port_direction msb lsb
        if {$port_direction ne $direction} {
            continue
        }
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return $bits
}

# CONNECTIVITY
# Output pins of the kit's cells and SRAMs. A hardened block's outputs are given by its own netlist.
set cell_outputs {X Y Q Q_N GCLK L_HI L_LO}
set sram_outputs {A_DOUT}

proc is_output_pin {type pin block_outputs} {
    global cell_outputs sram_outputs
    regsub {\[\d+\]$} $pin "" base
    if {$type eq "assign"} {
        return [expr {$pin eq "X"}]
    }
    if {[string match sg13g2_* $type]} {
        return [expr {$base in $cell_outputs}]
    }
    if {[string match RM_* $type]} {
        return [expr {$base in $sram_outputs}]
    }
    if {[dict exists $block_outputs $type]} {
        return [expr {$pin in [dict get $block_outputs $type]}]
    }
    return 0
}

# Fills netlist(driver,NET) with {instance pin}, or with several pairs where a net has more than one.
proc index_drivers {var block_outputs} {
    upvar 1 $var netlist
    foreach name $netlist(instances) {
        set type $netlist(type,$name)
        dict for {pin net} $netlist(pins,$name) {
            if {$net ne "" && [is_output_pin $type $pin $block_outputs]} {
                lappend netlist(driver,$net) $name $pin
            }
        }
    }
}

proc is_scan_flop {var name} {
    upvar 1 $var netlist
    return [dict exists $netlist(pins,$name) SCD]
}

# CHAIN TRACING
# Follows one chain back from scan_out[index] through buffers, inverters, scan flops (Q to SCD) and,
# where block_lengths names a hardened block, through the block's own chain of that index. Returns a
# dict with length, invert, flops (scan output first) and error. Flops found are marked in
# netlist(chain,NAME).
proc trace_chain {var index block_lengths} {
    upvar 1 $var netlist
    set net "scan_out\[$index\]"
    set length 0
    set invert 0
    set flops {}
    set inputs [port_bits netlist input]
    set limit [expr {[llength $netlist(instances)] + 2}]
    for {set step 0} {$step < $limit} {incr step} {
        if {$net in $inputs} {
            if {$net ne "scan_in\[$index\]"} {
                return [dict create length $length invert $invert flops $flops error "starts at $net"]
            }
            return [dict create length $length invert $invert flops $flops error ""]
        }
        if {![info exists netlist(driver,$net)]} {
            return [dict create length $length invert $invert flops $flops error "net $net has no driver"]
        }
        if {[llength $netlist(driver,$net)] != 2} {
            return [dict create length $length invert $invert flops $flops error "net $net has more than one driver"]
        }
        lassign $netlist(driver,$net) name pin
        set type $netlist(type,$name)
        set pins $netlist(pins,$name)

        if {[is_scan_flop netlist $name] && $pin in {Q Q_N}} {
            if {[info exists netlist(chain,$name)]} {
                return [dict create length $length invert $invert flops $flops error "$name is met twice (also on chain $netlist(chain,$name))"]
            }
            set netlist(chain,$name) $index
            lappend flops $name
            incr length
            if {$pin eq "Q_N"} {
                set invert [expr {!$invert}]
            }
            set net [dict get $pins SCD]
        } elseif {[lsort [dict keys $pins]] eq {A X}} {
            set net [dict get $pins A]
        } elseif {[string match sg13g2_inv_* $type]} {
            set invert [expr {!$invert}]
            set net [dict get $pins A]
        } elseif {[string match sg13g2_and2_* $type] && [buffered_port netlist [dict get $pins B]] eq "test_mode"} {
            set net [dict get $pins A]
        } elseif {[dict exists $block_lengths $type] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
            if {[info exists netlist(chain,$name/$bit)]} {
                return [dict create length $length invert $invert flops $flops error "$name/$pin is met twice"]
            }
            set netlist(chain,$name/$bit) $index
            set segment [lindex [dict get $block_lengths $type] $bit]
            lappend flops "$name/scan_out\[$bit\] ($segment)"
            incr length [lindex $segment 0]
            if {[lindex $segment 1]} {
                set invert [expr {!$invert}]
            }
            set net [dict get $pins "scan_in\[$bit\]"]
        } else {
            return [dict create length $length invert $invert flops $flops error "runs into $type $name (pin $pin)"]
        }
        if {$net eq ""} {
            return [dict create length $length invert $invert flops $flops error "[lindex $flops end] has an open scan input"]
        }
    }
    return [dict create length $length invert $invert flops $flops error "does not end within $limit cells"]
}

# The input port that drives a net through buffers alone, or an empty string.
proc buffered_port {var net} {
    upvar 1 $var netlist
    set inputs [port_bits netlist input]
    for {set step 0} {$step < 100} {incr step} {
        if {$net in $inputs} {
            return $net
        }
        if {![info exists netlist(driver,$net)] || [llength $netlist(driver,$net)] != 2} {
            return ""
        }
        set driver [lindex $netlist(driver,$net) 0]
        if {[lsort [dict keys $netlist(pins,$driver)]] ne {A X}} {
            return ""
        }
        set net [dict get $netlist(pins,$driver) A]
    }
    return ""
}

# Traces every bit of scan_out. Returns a list of chain dicts (index added), and marks in each chain's
# error the scan flops that lie on no chain, by the chain that feeds them.
proc trace_all {var block_lengths} {
    upvar 1 $var netlist
    set chains {}
    set outputs [port_bits netlist output]
    for {set index 0} {"scan_out\[$index\]" in $outputs} {incr index} {
        set chain [trace_chain netlist $index $block_lengths]
        dict set chain index $index
        lappend chains $chain
    }
    if {[llength $chains] == 0} {
        error "$netlist(module) has no scan_out port"
    }

    foreach name $netlist(instances) {
        if {![is_scan_flop netlist $name] || [info exists netlist(chain,$name)]} {
            continue
        }
        lassign [trace_feeder netlist $name] index source
        set message "scan flop $name is on no chain (fed from $source)"
        if {$index eq ""} {
            lappend netlist(loose) $message
            continue
        }
        set chain [lindex $chains $index]
        set previous [dict get $chain error]
        if {$previous eq ""} {
            dict set chain error $message
        } else {
            dict set chain error "$previous; $message"
        }
        lset chains $index $chain
    }
    return $chains
}

# The chain index and a description of what feeds a flop that no chain reaches.
proc trace_feeder {var name} {
    upvar 1 $var netlist
    set net [dict get $netlist(pins,$name) SCD]
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq ""} {
            return [list "" "an open pin"]
        }
        if {![info exists netlist(driver,$net)]} {
            return [list "" "net $net"]
        }
        lassign $netlist(driver,$net) driver pin
        if {[info exists netlist(chain,$driver)]} {
            return [list $netlist(chain,$driver) "$driver on chain $netlist(chain,$driver)"]
        }
        if {[lsort [dict keys $netlist(pins,$driver)]] eq {A X} || [string match sg13g2_inv_* $netlist(type,$driver)]} {
            set net [dict get $netlist(pins,$driver) A]
            continue
        }
        if {[is_scan_flop netlist $driver]} {
            set net [dict get $netlist(pins,$driver) SCD]
            continue
        }
        return [list "" "$netlist(type,$driver) $driver"]
    }
    return [list "" "a loop"]
}

# NETLIST EDITS
# Used by the bad cases. Pin values are handled as raw text, so that escaped names keep their form.
proc instance_range {text name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        set key " $name ("
    } else {
        set key " \\$name  ("
    }
    set start [string first $key $text]
    if {$start < 0} {
        error "instance $name not found"
    }
    set end [string first ";\n" $text $start]
    return [list $start $end]
}

proc pin_range {text name pin} {
    lassign [instance_range $text $name] start end
    set open [string first ".$pin\(" $text $start]
    if {$open < 0 || $open > $end} {
        error "pin $pin of $name not found"
    }
    set first [expr {$open + [string length $pin] + 2}]
    set close [string first ")" $text $first]
    return [list $first [expr {$close - 1}]]
}

proc pin_text {text name pin} {
    lassign [pin_range $text $name $pin] first last
    return [string range $text $first $last]
}

proc set_pin_text {var name pin value} {
    upvar 1 $var text
    lassign [pin_range $text $name $pin] first last
    set text [string replace $text $first $last $value]
}
