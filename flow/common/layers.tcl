# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# LAYER RC
# The platform's wire values would leave 2 ohm a cut, where the kit's technology LEF and sign-off's
# extraction take 20, and sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The estimates here follow both, so that repair sees the delays that
# sign-off will.
array set wire_resistance {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
array set wire_capacitance {Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
array set cut_resistance {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
array set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}
foreach corner $::loaded_corners {
    set option [expr {[llength $::loaded_corners] > 1 ? [list -corner $corner] : {}}]
    set scale $corner_capacitance($corner)
    foreach layer [array names wire_resistance] {
        set_layer_rc {*}$option -layer $layer -resistance $wire_resistance($layer) \
            -capacitance [expr {$wire_capacitance($layer) * $scale}]
    }
    foreach cut [array names cut_resistance] {
        set_layer_rc {*}$option -via $cut -resistance $cut_resistance($cut)
    }
    set_wire_rc {*}$option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$option -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
