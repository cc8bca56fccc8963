source flow/settings.tcl
source flow/top/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_libraries ecn_switch slow early
read_db $build/3_floorplan.odb

# SUPPLY NETS
# The slices' supply pins and the SRAMs' array supply join the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE KEEP-OUT
# Each slice's own TopMetal1 stripes are its supply pins, so the top's TopMetal1 stripes must stop at
# its edge. An obstruction over the slice on that layer keeps them out.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecn_slice"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# CORE GRID
# Metal1 rails rise to TopMetal1 stripes, which TopMetal2 stripes cross. The TopMetal2 stripes are
# the top's supply pins. TopMetal1 stops at the slices, whose own TopMetal1 stripes lie there.
# TopMetal2 is the kit's top metal, so the chip's grid can only meet the pins at the block's edge:
# they run out to the die's west edge, and in the south half to its east edge too.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top1_width_um -pitch $pdn_top1_pitch_um -offset $pdn_top1_offset_um
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_top2_width_um -pitch $pdn_top2_pitch_um -offset $pdn_top2_offset_um \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICE GRID
# Each slice is joined from the TopMetal2 stripes above to its TopMetal1 supply pins, and nothing is
# drawn inside it.
define_pdn_grid -name slice -macro -cells ecn_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and rise to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells $macros(ecn_switch) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_metal5_width_um -pitch $pdn_macro_metal5_pitch_um -offset $pdn_macro_metal5_offset_um
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
