source flow/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch slow early
read_verilog $build/1_synth.v
link_design ecn_switch

# SCAN FLOPS
# Flops are replaced before the power grid exists, because scan_replace crashes on a database that
# has one. Chains are stitched by location after global placement, one clock each.
set_dft_config -clock_mixing no_mix
scan_replace

set replaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
        incr replaced
    }
}
puts "scan flops: $replaced"

write_db $build/2_scan.odb
