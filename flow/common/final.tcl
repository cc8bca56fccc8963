source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_libraries $level slow
read_db $build/$::env(FINAL_SOURCE).odb

# CHECKS
# Unrouted nets or a broken placement stop the stage, so no GDS is written from them.
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "the database has unrouted nets"
}

# FINAL DATABASE
# The netlist leaves out the fill cells, which have no function.
set fill_cells {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] eq "CORE_SPACER"} {
            lappend fill_cells [$cell getName]
        }
    }
}
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
