# Rebuilds the final database from the final DEF in a session of its own. A level placed against a
# block's early views keeps the early master in its database beside the final one, even after every
# instance has moved to the final master, and sign-off compares the block's LEF with the first. Read
# afresh, the database holds only the views that read_libraries gives from the tree on.
source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_libraries $level slow
read_def $build/8_final.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getLib] eq "NULL"} {
        error "[$inst getName] has no master"
    }
}
if {![design_is_routed]} {
    error "the database read from $build/8_final.def has unrouted nets"
}
write_db $build/8_final.odb
