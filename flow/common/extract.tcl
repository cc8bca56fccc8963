source flow/settings.tcl
set build $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
set_thread_count $::env(THREADS)

read_db $build/$stage.odb

# EXTRACTION
# The routed database is extracted as sign-off extracts it: the kit's rules and cut resistances, with
# the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Extraction drops the
# router's patches from the database, so this session writes nothing but the parasitics.
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/${stage}_typical.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/${stage}_slow.spef
# adjust_rc scales the extracted values, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/${stage}_fast.spef
