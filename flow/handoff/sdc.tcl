source flow/settings.tcl
source flow/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set build build/$level

# The port budgets count from the register nearest the mean clock arrival at every corner, so all
# three corners and their parasitics are loaded before the constraints are read.
set corners {slow typical fast}
read_libraries $level $corners
read_db $build/8_final.odb
foreach corner $corners {
    read_spef -corner $corner $build/8_final_$corner.spef
}
set clock_tree_built 1
read_sdc flow/sdc/${level}_$mode.sdc

# The written file names the reference registers, so it reads without the sign-off helper.
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
