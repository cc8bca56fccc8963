# Reads the technology, the cells and the macros of one level. With one corner the views are read
# plainly, which write_timing_model needs; with several, each corner is defined by its role. A
# hardened block is read through its early views (placed, ideal clock) until the top has a clock
# tree, and through its final views (routed) from then on.
proc read_libraries {level corners {block_views final}} {
    global tech_lef cell_lef cell_lib sram_dir sram_corner macros hardened

    set ::loaded_corners $corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros($level) {
        read_lef $sram_dir/lef/$macro.lef
    }
    set suffix [expr {$block_views eq "early" ? "_early" : ""}]
    foreach block $hardened($level) {
        read_lef build/$block/$block$suffix.lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $cell_lib($corner)
        foreach macro $macros($level) {
            read_liberty {*}$option $sram_dir/lib/${macro}_$sram_corner($corner).lib
        }
        foreach block $hardened($level) {
            read_liberty {*}$option build/$block/$block${suffix}_$corner.lib
        }
    }
}
